Stage stamps by level
=====================

Until now both levels' synthesis hashed the whole of ``flow/config.mk``, and the shared stage scripts hashed every setting of both levels, so a setting of the top alone restarted the partition. Each stage now hashes only the scripts and settings it reads (the ``*_SETTINGS`` lists of the Makefile, per-level values in ``flow/config.mk``, and ``flow/rc_egs_top.tcl`` for the top alone). Its source stamp (``NAME.src``) is written while make reads the Makefile, and the stage stamp (``NAME.sha``) hashes that and the results the stage reads.

Two faults of the first version showed in this session. A stamp that stayed the same was dated anew together with the stage's result, but make had already read the result's date, so it redid the stage: a ``make place-part`` next to a running build placed the partition again and left the routed partition on a placement that no longer matched its stamps, which cost a rebuild. Now an unchanged stamp keeps every date, a changed one removes the stage's result (a stage that is stopped leaves no result behind), and a source stamp that changed and changed back takes the stage stamp's date, so that ``make -n`` does not list the stage again.

The demonstration below ran in a fresh clone with an empty build folder, after ``make place-part`` (partition through placement), with the Makefile and scripts of this commit:

.. code-block:: text

   $ make -n place-part
   make: Nothing to be done for 'place-part'.

   $ make -n place-part TOP_PLACE_DENSITY=0.32 TOP_SLEW_MARGIN_PCT=35 TOP_HOLD_MARGIN_PS=20 TOP_MAX_FANOUT=30
   stage_hash: build/egs_top/global.src changed
   stage_hash: build/egs_top/cts.src changed
   stage_hash: build/egs_top/groute.src changed
   make: Nothing to be done for 'place-part'.

   $ make -n place-part PART_PLACE_DENSITY=0.62 | grep "^echo"
   stage_hash: build/egs_part/global.src changed
   echo "== global_place egs_part"
   echo "== place egs_part"
   echo "== image egs_part"

   $ make place-part
   stage_hash: build/egs_part/global.src changed
   $ make -n place-part
   make: Nothing to be done for 'place-part'.

A change to a top setting rewrites only the top's source stamps and lists no partition stage. A partition setting lists the partition's stages, and once it is set back, ``make`` only rehashes them. The stages from the clock tree on were not part of this demonstration, since a routed partition takes an hour; their stamps follow the same rule.
