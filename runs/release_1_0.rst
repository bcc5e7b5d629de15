Release 1.0
===========

Release 1.0 is the build of run clean-2, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit d59faba. Its record (``runs/signoff.csv``) was committed as e50ab09, and ``signoff run --release`` then ran on both levels in the same checkout at e50ab09, with 6 jobs each and the build unchanged. The commits between d59faba and e50ab09 change run records and documents only, so no stage of the build depends on them.

.. code-block:: text

   signoff run signoff/egs_part.toml -j 6 --release
   PASS  mutants      2 of 2 items passed, 930 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS egs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/egs_top.toml -j 6 --release
   PASS  drc          3 of 3 items passed, 2190 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS egs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Under ``--release`` the record check compares the run's figures with ``runs/signoff.csv`` of run clean-2, and every figure lay within its tolerance. Every other check gave the verdict of run clean-2.

What stays open in the release:

- The partition's utilisation in its final database, 58.1% against 56% with the floorplan check's 2-point tolerance (placed, 56.4%). It is the project's own target, listed in ``signoff/pending``, and ``make signoff`` ends with ``signoff: failed: check-floorplan-final`` for it.
- The SRAM views are typical only, so timing, power and IR figures through the macros are estimates.
- Sign-off DRC ran on 319 of 1,591 windows of the top and 63 of 315 of the partition, LVS traced metal and vias to the cells' pins without device extraction, and the kit has no antenna rules.
- The bumps of the IR analysis are assumed.
