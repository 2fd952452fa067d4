Placement at two banks
======================

The flow was run through placement on the second-pass RTL (commit 1d03b28, tree of rtl/ 934156e, unmodified) at ``NUM_BANKS`` = 2, with ``make place`` in build/bawku_tg on 8 threads. Synthesis gave 85,386 cells, 12,028 of them registers, and 15,514 um² with the macros. Timing is read at SS on placement wire estimates, with scan flops, clock gates, 5% OCV on cells and nets (10% on the macros), 24 ps setup uncertainty, and the planned offsets as ideal latencies (``cand`` +60 ps, timer and QP-state read clocks −60 ps). Hold is read on the same ideal clocks and says little before the clock tree.

Results
-------

The first run is the flow as it stood before this work, on the same netlist. The final run is the committed flow.

========================== =================== ===================
Figure                     First run           Final run
========================== =================== ===================
Die                        203.904 × 127.440   203.904 × 127.440
Utilization at start       60.1%               60.1%
Cells placed (no taps)     92,558              92,340
Cell area                  12,346 um²          12,393 um²
Area with macros           17,080 um² (66%)    17,143 um² (66%)
SLVT, LVT, RVT by count    18.0, 22.7, 59.3%   21.6, 20.8, 57.6%
SLVT, LVT, RVT by area     13.8, 20.4, 65.8%   16.7, 19.0, 64.3%
Worst setup slack          −82.7 ps            +38.1 ps
Total negative slack       −2,892.6 ps         0
Worst hold slack (ideal)   +7.9 ps             +19.0 ps
Port registers off edge    89 of 520           0 of 520
========================== =================== ===================

The die is sized for 62% and snapped up to the row and track grid, which leaves 60.1%. ``make check-floorplan`` passes all eight of its checks, and ``make check-floorplan-bad`` sees all eight fail on the bad case, as intended. ``make early`` ends in SIGNOFF PARTIAL, with the lock, taps, SDC, constrained endpoints and exceptions passed.

Worst paths, one per endpoint family (levels count cells from the start register's output):

First run:

===== ====== ========================================================================= ==================
Slack Levels Path                                                                      Unit
===== ====== ========================================================================= ==================
−82.7 21     ``g_bank[1].stage_valid[3]`` to ``clear_high[11]``                        bank
−72.0 13     ``u_ring_node.command_address[22]`` to ``u_config.command_read_data[36]`` ring node, config
−66.0 3      ``g_port[0].u_descriptor.east_desc[20]`` to ``east0_desc[20]``            descriptor builder
−32.0 16     ``u_grant_arbiter.grant_q_valid`` to ``grant_q_high[27]``                 grant arbiter
−23.2 22     ``g_bank[1].u_pick.level[87]`` to ``cand_second_class[1]``                bank pick (P1)
−11.7 5      ``g_port[0].u_descriptor.east_valid`` to ``east0_valid``                  descriptor builder
===== ====== ========================================================================= ==================

Final run:

===== ====== =============================================================================== ==================
Slack Levels Path                                                                            Unit
===== ====== =============================================================================== ==================
+38.1 20     ``g_bank[0].u_state.credit_hit[0]`` to ``g3_credit_small[1]``                   QP state
+39.1 20     ``g_bank[0].u_state`` even memory read data to its write data                   QP state
+39.4 28     ``u_grant_arbiter.grant_q_low[3]`` to ``g_bank[0].u_pick.cand_second_class[1]`` bank pick (P1)
+39.8 22     ``g_bank[0].stage_valid[3]`` to ``g_port[1].u_link_credit.class_ok_next[0]``    link credit
+83.3 3      ``g_port[1].u_descriptor.east_desc[62]`` to ``east1_desc[62]``                  descriptor builder
===== ====== =============================================================================== ==================

Before its timing repair, the final run read −91.4 ps and −897.1 ps total, worst on ``g_bank[1].local_qp[3]`` to ``queue_class[15]`` (22 levels, bank logic). No path is left that only the RTL can fix. The deepest is the first half of L2 at 28 levels, from ``grant_q`` through the pick to ``cand``, which meets by 39 ps. It is the first path to watch when the RTL changes.

Causes and fixes
----------------

The east port registers stood far from their pins. The ``east_valid`` registers lay 125 and 141 um from the east edge, and ``east0_desc[20]`` missed by 66 ps on a 3-level path. The placer pulls a port register towards its logic and leaves the wire to the pin in the path that has only the port budget. The floorplan now finds the port registers by query (the flops that an east or west port reaches through buffers and inverters alone) and holds them to 6 um strips along their edges. The east pins of each port stand beside that port's own skid pair, off the skid stack, whose macros would close the pins' wires in. The worst east port path now meets by 83 ps. The floorplan check holds every port register to its strip, and fails on the first run's placement with 89 problems.

With two banks the centred rows left the bank macros as a wall across the middle of the die. The placer then put bank 0's logic in the west half and bank 1's in the east half, so that the two ``cand`` groups stood 118 um apart and the grant arbiter's registers were spread over 144 um. A row that leaves room now spreads its macro pairs with equal gaps, and a full row is packed and centred as before. At two banks the ``cand`` groups stand 36 and 46 um from the arbiter's centre. On the same netlist, a trial with centred rows and every other fix read −132.4 ps before repair and +14.5 ps after, against −52.8 ps and +26.8 ps with spread rows.

The flow had no timing repair. ``repair_timing -setup`` now runs after detailed placement, without register copies, so that every register still pairs with the RTL. It resized 54,311 cells (44,055 of them threshold swaps), inserted 566 buffers and removed 584, swapped pins on 255 cells and rebuilt 1,289 cones of logic.

The scan swap and the scan stitch made cells with their supply pins open (24,074 pins), which the grid check of sign-off would fail. The supply connections are now applied after the swap and at the end of placement, and none is open.

Other bank counts
-----------------

The floorplan stage alone was run at three, eight and ten banks in a scratch build. Each found all its macros and ports by query and placed them without error.

========== ======== ============================ =========== =========================================
NUM_BANKS  Cells    Die (um)                     Utilization Bank rows
========== ======== ============================ =========== =========================================
2          85,386   203.904 × 127.440            60.1%       spread, one bank a row
3          118,130  238.464 × 149.040            60.2%       spread, two banks north and one south
8          287,449  362.880 × 226.800            61.0%       packed and centred, four banks a row
10         359,116  400.896 × 250.560            61.9%       packed and centred, five banks a row
========== ======== ============================ =========== =========================================

Run times
---------

From an empty build folder, on 8 threads of this machine, ``make place`` (synthesis, floorplan, scan swap, placement and stitching) took 0.5 minutes, and ``make early`` took 3.4 minutes.

Power grid feed points
----------------------

The specification asks for a mesh on M8 and M9 fed at a bump pitch, with static drop within 2% per rail (14 mV at the typical 0.7 V). The block's power is estimated at 75 mW. The macros take 20.8 mW (ten two-clock macros at 1.6 mW and four single-port macros at 1.2 mW). The logic took 37.8 mW at TT in the placed design with an activity of 0.1 per cycle on every net (sequential 21.1, combinational 12.4, clock nets 4.3), and 30% more is allowed for the clock tree and later repair. That is 107 mA.

The mesh has one 1.6 um stripe per net every 12.96 um on each layer. The kit gives no resistance for M8 and M9, so the sheet resistance of M7 (0.40 Ω per square) is assumed for both. Each layer then acts as 3.24 Ω per square in its own direction. A resistive network of the mesh, with the current spread evenly over the die and fed at points on a square grid, gives this worst drop on the mesh alone:

============ =============== ======================== ========================
Feed pitch   Feeds per net   Drop, present mesh       Drop, twice the metal
============ =============== ======================== ========================
25.92 um     40              4.5 mV (0.64%)           2.2 mV (0.32%)
38.88 um     15              14.6 mV (2.08%)          7.3 mV (1.04%)
51.84 um     8               24.3 mV (3.48%)          12.2 mV (1.74%)
============ =============== ======================== ========================

The grid below the mesh needs part of the limit too, so the mesh is given 1%. The proposal is a feed pitch of 25.92 um (two mesh pitches) in both directions on the present mesh, with the VDD feeds offset by half a pitch from the VSS feeds. A pitch of 40 um needs twice the metal on M8 and M9, which must come as more stripes, since these layers take 2 um stripes at most.

The feed points are not in the sign-off configuration yet, because the grid below the mesh does not hold the limit at them. A static analysis of the placed grid in the router was run at the logic power above, without the 30% allowance, and with the macros' Liberty power scaled to the specification's 1.6 and 1.2 mW (59.3 mW in all). The clock muxes drive every clock pin before the tree is built and show over 300 mV in every case, which goes with the clock tree. Away from them it read as follows on VDD (VSS reads alike or lower):

=========================================== ============ ==================== =====================
Feeding                                     Average drop Worst cell           Worst macro pin
=========================================== ============ ==================== =====================
every M9 stripe, as the block pins are now  3.8 mV       17.7 mV              17.0 mV
every 25.92 um                              6.7 mV       27.3 mV (bottom row) 39.5 mV (QP state)
every 25.92 um, M8 and M9 2.5 times denser  6.4 mV       24.9 mV (top row)    25.2 mV
=========================================== ============ ==================== =====================

A denser mesh hardly moves the worst points, so the feed pitch is not what limits them. They lie in the rows along the north and south edges and in the macros. Over a macro the grid has no via from M5 or M6 up to the mesh, so a macro's current runs along the M6 straps to the core M5 straps beyond its halo. Both must be mended in the grid before feed points are added, and the drops read again with the clock tree and the workload's power.

What was not run
----------------

The clock tree, routing, hold repair and all later stages were not run, so there is no routing overflow, DRC count or propagated clock timing. The shift mode was timed once on the final placement, outside the flow, with ideal clocks (setup +721.9 ps, hold +20.2 ps). Sign-off's equivalence check was not run on the repaired netlist, whose 1,289 rebuilt cones of logic will lengthen it. The floorplan at three, eight and ten banks was not placed.
