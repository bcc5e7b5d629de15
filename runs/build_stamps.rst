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

A change to a top setting rewrites only the top's source stamps and lists no partition stage. A partition setting lists the partition's stages, and once it is set back, ``make`` only rehashes them. The stages from the clock tree on were not part of this demonstration, since a routed partition takes an hour; the next section covers them.

Every stage, on run clean-6's build
-----------------------------------

Run clean-6 built both levels to GDS and views from commit ece5113, whose Makefile and flow scripts are those of commit bd9a25c. A fresh clone of bd9a25c was given a build folder whose stamps (``*.src``, ``*.sha``) were copies of run clean-6's and whose results were links to them, and ``make -n`` was run on it. Every top setting of ``flow/config.mk`` was changed on the command line, and then a comment line was appended to every script that only the top reads (its floorplan, grid and clock tree scripts, ``flow/rc_egs_top.tcl`` and both top SDCs):

.. code-block:: text

   $ make -n views-part final-part
   make: Nothing to be done for 'views-part'.
   make: Nothing to be done for 'final-part'.
   $ make -n views-part final-part TOP_PLACE_DENSITY=0.32 TOP_PORT_BUFFERS_AT_PORTS=1 TOP_HOLD_MARGIN_PS=20
       TOP_SLEW_MARGIN_PCT=35 TOP_MAX_FANOUT=30 TOP_MAX_DISPLACEMENT='120 30' TOP_ROUTE_TOP=M6 TOP_ECO_HOLD_TARGET_PS=10
   stage_hash: build/egs_top/global.src changed
   stage_hash: build/egs_top/cts.src changed
   stage_hash: build/egs_top/groute.src changed
   stage_hash: build/egs_top/route.src changed
   stage_hash: build/egs_top/eco.src changed
   stage_hash: build/egs_top/resize.src changed
   stage_hash: build/egs_top/final.src changed
   make: Nothing to be done for 'views-part'.
   make: Nothing to be done for 'final-part'.
   $ (a comment line appended to flow/floorplan_top.tcl flow/pdn_top.tcl flow/cts_top.tcl flow/rc_egs_top.tcl
      flow/sdc/egs_top_func.sdc flow/sdc/egs_top_shift.sdc)
   $ make -n views-part final-part (the same settings)
   stage_hash: build/egs_top/floorplan.src changed
   stage_hash: build/egs_top/pdn.src changed
   (global, shift, place, cts, groute, route, eco, resize, final of egs_top likewise)
   make: Nothing to be done for 'views-part'.
   make: Nothing to be done for 'final-part'.
   $ make -n final-top (the same settings)
   echo "== floorplan egs_top" ... echo "== final_image egs_top"   (all 16 steps of the top)

No stage of the partition, from synthesis to its views, is listed, while ``make -n final-top`` lists every stage of the top. ``make -n`` writes the source stamps as ``make`` reads the Makefile, so after the scripts were set back it listed the top's stages again; a real ``make`` then only rehashes them, as the section above shows for the partition. That real ``make`` was not run here, because the results were links into run clean-6's build.
