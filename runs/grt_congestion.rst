Global-route congestion of release 2.0
======================================

The global route stage of the release 2.0 layout (Power recovery: macro clock gates, Trial runs, third layout) ends with 2,093 gcell edges over the router's adjusted capacity, which keeps 25% of every signal layer's tracks back (``layer_adjustment`` 0.25). Every such edge still has free tracks, and detailed routing ended with no violation. Release 1.1 had 331 such edges, and the first 2.0 trial was recorded at 524. A gcell is 0.57 um square, so the 203.904 × 127.440 um block has 357 × 223 of them on each of the signal layers M2 to M7. Most edges exceed the adjusted capacity by one track: in the stage's repaired report, 1,570 of the 1,833 entries summed over the layers are one track over, and none is more than five over.

Where the edges lie
-------------------

The edges lie in the column of the two template memories (``fakeram_256x64``, x = 54.7 to 71.4 um), a third of the way across the die from the west edge, and all but 11 of them are on the horizontal layers. In the stage's repaired route, 810 are over the template macros, 970 in the 43 um gap between the bank 0 template on the north edge and the bank 1 template on the south edge (taken one pin channel, 12 um, wider on either side), and 22 at the templates' west edges in the pin channels from the timer memories. The macros block M1 to M4, so a horizontal wire over them can only take M6, and 807 of the 810 edges over them are M6 edges. In the gap the edges are on M4 (502), M6 (303) and M2 (160). The router stores the full track count of an edge as its capacity (9 on M6, 12 on M4) and the share kept back as usage, which is 3 tracks on most M6 edges, so six wires fill an M6 edge. The rest lie at the QP-state memories on the east side (177, on M6) and scattered over the die (114), as in earlier releases.

In the first trial the template column had three such edges. Its edges lay over and between the QP-state macros (490 of 688), most of them over the odd halves at x = 161 to 170 um.

The table counts the edges by region and layer. The columns 1.2, first trial and 2.0 are the final layouts of release 1.2, of the first trial and of release 2.0, with their wires dropped and routed again as the stage's first route, so that the three are compared alike. The column 2.0 stage is the stage's own first route of ``4_cts``, and 2.0 repaired is the stage's route after its repairs, read from ``5_1_grt.odb``. The 2.0 final layout routed again gives the stage's 2,093, and release 1.2's gives 334 against the 331 of release 1.1, whose routed layout the 1.2 ECO changed. The table and the picture are made by ``scripts/grt_congestion.py`` from the gcell dumps of ``scripts/grt_usage.tcl``.

================================== === =========== ===== ========= ============
Edges over capacity                1.2 first trial   2.0 2.0 stage 2.0 repaired
================================== === =========== ===== ========= ============
over the template macros             0           0   908       817          810
timer to template pin channels       0           0    24        21           22
between the template macros         13           3   858       778          970
QP-state macros and their channels 219         490   203       197          177
elsewhere                          102         195   100       103          114
on M2                               19          31   140       140          169
on M4                               71          81   559       506          563
on M6                              238         563 1,387     1,260        1,350
on M3, M5 and M7                     6          13     7        10           11
all edges                          334         688 2,093     1,916        2,093
================================== === =========== ===== ========= ============

.. image:: grt_congestion.png

The picture shows the first trial's final layout above and release 2.0's below, each with its macros, the pick registers of both banks and the edges over capacity (red on M6, orange on M2 and M4). Bank 0's macros are on the north edge, bank 1's on the south edge, and the CCT and skid memories of the two ports on the east side.

Cause
-----

The rise comes from where the two banks' pick logic (``g_bank[n].u_bank.u_pick``, 2,688 registers in each bank) was placed. In release 1.2 and in the first trial, bank 1's pick logic lay wholly west of the template column and bank 0's wholly east of it, so its own nets did not cross the column. In release 2.0 bank 0's pick logic spreads over the north part of the die and bank 1's over the south part, each from the west edge to x = 120 um. West of the template macros lie 1,305 of bank 0's pick registers and 1,373 of bank 1's, and east of them 1,269 and 1,160. The pick logic's own nets then cross the template column, over a macro on M6 or through the gap between the macros. The wires that cross the column's centre line rose from 1,225 in the first trial to 2,289, those of pick nets from 178 to 1,309, while the other nets' crossings stayed at about 1,000. On the edges over capacity, pick nets carry 6,835 of the 14,906 wires.

============================================== ===== =========== ======
Global-route wires                               1.2 first trial    2.0
============================================== ===== =========== ======
across the south template, pick nets              24          10    114
across the south template, all                   299         282    388
across the gap between them, pick nets           388         162  1,092
across the gap between them, all                 901         724  1,540
across the north template, pick nets              14           6    103
across the north template, all                   208         219    361
on the edges over capacity, pick nets            268         283  6,835
on the edges over capacity, clock nets            38         167    136
on the edges over capacity, with a hold buffer    91         319    584
on the edges over capacity, all                2,273       4,827 14,906
============================================== ===== =========== ======

The other candidates do not account for the rise. The clock nets, which take in the tree, the macro clock nets and the 18 gates placed at their macros, carry 136 wires on the edges over capacity, fewer than the 167 of the first trial with its 22 gates. The nets with a hold buffer carry 584, with 8,132 hold cells against the first trial's 7,926. The pin channels between timer and template hold 22 edges, and the QP-state column, where the first trial's read clock gates stood, fell from 490 edges to 203.

The split is already in the placement, since ``3_place.def`` of release 2.0 puts every pick register on the side where the final layout has it. The placement scripts are those of release 1.2, and the macros stand where they stood in release 1.2 and the first trial. By the power recovery record, the netlists of the two trials differ in the gate cell, in the four QP-state read gates and in their enables. Whether this change or the placer's draw alone moved the pick logic was not tried.

For the next layout, the congestion follows the pick logic, not the gates, the tree or the hold buffers. A placement that keeps each bank's pick logic on one side of its template macro, as release 1.2 had it (for instance a placement region for each bank's ``u_pick``), would be expected to take the template column back to the counts of release 1.2, but this was not run. The column can be watched before the tree is built with a global route of the placed layout, which took about 7 s on ``4_cts`` here (it was not run on ``3_place``).

Build folders
-------------

No database of the 2.0 trials is left in the build folders. The first trial's final layout survives only as the DEF that a sign-off run of the design and bench checks alone exported at 16:21 on 26 December from the build folder's ``6_final.def`` (``build/signoff/bawku_tg_bench/layout/final.def``). It holds 22 ``ICGx6p67DC`` and no ``ICGx8DC``, its cells and macros take 17,955 um² as the Runs table gives for the first layout, and it has 7,926 hold cells. Its stage databases and logs are gone, and so the recorded 524 cannot be read again. Nothing of the second trial is left. The other folders are older and hold no macro clock gate.

============================== =========================== ================= ==============================
Folder                         Written                     Macro clock gates Edges over capacity
============================== =========================== ================= ==============================
``bawku_tg``                   26 December, 16:26 to 16:29 18 ``ICGx8DC``    1,916, and 2,093 after repair
``signoff/bawku_tg_bench``     26 December, 16:21          22 ``ICGx6p67DC`` 688, final layout routed again
``release_1_2``                26 December, 10:11          none              334, final layout routed again
``bawku_tg.run1`` to ``run4``  25 December, 15:34 to 17:16 none              169, 141, 139 and 185
``next``, ``next2``, ``next3`` 25 December, 21:24 to 22:59 none              305, 267 and 277
============================== =========================== ================= ==============================

The ``run`` folders and the ``next`` folders predate release 1.0, whose closure run was committed at 23:41 on 25 December. By their dates the ``run`` folders are layouts of the First whole sign-off run, and ``next`` is the grid trial that the Closure record judges with ``-D build=next``. Their counts are the stage's figures after repair, from their own logs.

What was read and run
---------------------

Read: the release 2.0 build's congestion reports before and after repair and its global route and detailed route logs, the global route logs of the older folders, the Pin plan, Release 1.1, Runs and Power recovery records, and the dates and macro clock gates of every build folder that holds a layout. Run, in a scratch folder, with the router at 4 threads (``$PNR`` as tools/tools.mk sets it, ``TOOL_THREADS=4``) and the flow's own settings (``flow/setup.tcl``, ``constraints/bawku_tg.sdc``, both corners):

.. code-block:: text

   # the stage's first route of 4_cts, with the gcell dump and the routes
   BUILD_DIR=$SCRATCH SDC_FILE=constraints/bawku_tg.sdc CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
       START_DB=build/bawku_tg/4_cts.odb USAGE_FILE=... SEGMENTS_FILE=... $PNR scripts/grt_usage.tcl
   # the whole stage
   ... START_DB=build/bawku_tg/4_cts.odb STAGE=grt $PNR flow/stage.tcl
   # the repaired route as the stage wrote it
   ROUTED_DB=build/bawku_tg/5_1_grt.odb USAGE_FILE=... $PNR scripts/grt_usage.tcl
   # each final layout without its wires, then routed as the first line
   LAYOUT_DEF=.../6_final.def UNROUTED_DB=$SCRATCH/unrouted.odb $PNR scripts/grt_usage.tcl
   # tables and picture
   $PYTHON_EXE scripts/grt_congestion.py --image runs/grt_congestion.png --draw "first trial" --draw 2.0 \
       "1.2=DEF,USAGE,SEGMENTS" "first trial=..." "2.0=..." "2.0 stage=4_cts.def,USAGE" "2.0 repaired=..."

The first route and the whole stage gave the build's own congestion reports byte for byte (same SHA-256), 1,916 and 2,093 edges, and the count of dumped edges whose usage exceeds their capacity equals the router's own count in both. The dumps of the two states and the first trial's unrouted layout (scratch folder left out):

.. code-block:: text

   usage: 6 layers of 357 x 223 gcells in stage/usage.csv
   usage: 6 layers of 357 x 223 gcells in repaired/usage.csv
   usage: wires of 105173 nets dropped, first/unrouted.odb written

``scripts/grt_usage.tcl`` given ``4_cts.odb`` as a routed database, which holds no global route, stops with "no gcell grid in the design" and exit 1, and ``scripts/grt_congestion.py`` exits 1 on a missing dump.

What failed or went unchecked
-----------------------------

* The first trial's 524 could not be checked, since its stage databases and logs are gone. Its 688 come from its final layout routed again, which includes the cells of the later stages. For release 2.0 that way gives the stage's count, and for release 1.2 it gives 334 against release 1.1's 331.
* No placement, tree, detailed route or timing was run, and no setting was changed. Whether a placement region for the pick logic clears the template column is untried, and so is whether the split costs slack on the pick logic's paths (the P1 paths into bank 0's ``cand`` registers, which belong to the pick logic, are among the worst setup paths at SS, +24.2 ps).
* Why the placer split the pick logic was not traced.
* How the router keeps its 25% back was read from the dump (usage minus routed wires), not from its documentation.
* The split of wires by owner takes registers by their names and the unnamed logic by the nearest register through nets of up to 40 pins, six steps at most. Clock nets are those of the tree, of the macro clocks and of the gates.
