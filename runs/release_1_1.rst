Release 1.1
===========

Release 1.1 is the build of run clean-6, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit ece5113 (``clean_6.rst``). Its record (``runs/signoff.csv``) was committed as 94016c4, and ``signoff run --release`` then ran on both levels in the same checkout, fast-forwarded to 94016c4, with 4 jobs each, output folders of their own (``build/release/<level>``) and the build unchanged. The commits between ece5113 and 94016c4 change run records, documents and the emptied ``signoff/pending`` only, so no stage of the build depends on them.

.. code-block:: text

   signoff run signoff/egs_part.toml -j 4 --release --out build/release/egs_part
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS egs_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/egs_top.toml -j 4 --release --out build/release/egs_top
   PASS  drc          3 of 3 items passed, 3143 s
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS egs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Under ``--release`` the record check compares the run's figures with ``runs/signoff.csv`` of run clean-6, and every figure lay within its tolerance. ``lock`` is not applicable in the clone, which lies outside the project's folder; ``signoff run --only lock`` in the project's folder passed on both levels at commit 94016c4.

What stays open in the release:

- The SRAM views are typical only, so timing, power and IR figures through the macros are estimates.
- Sign-off DRC ran on sampled windows, LVS traced metal and vias to the cells' pins without device extraction, and the kit has no antenna rules.
- The bumps of the IR analysis are assumed.
- The top's grid has no VDD straps on M5 and only the spine's part of one M6 VDD strap in the channels between the north and south pairs, which hold no cells (``clean_6.rst``, Noticed); sign-off's grid and IR checks pass.
- Thin margins: partition setup +5.8 ps at SS, partition VDD drop 0.95% against 1.0%, partition utilisation 58.0% against 56% with a 2-point tolerance.
