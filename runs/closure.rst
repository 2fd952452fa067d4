Closure
=======

The first full pass left every sign-off check passing in both modes except two: the static drop (24.2% on VDD and 23.8% on VSS against 2%) and the mutants (24 of 30 over all modules). This record follows each class to its cause and fix, with the runs that decided it.

Static drop
-----------

Sixth whole run, on the layout of the flow at 95745b7, each rail fed over its M9 straps:

.. code-block:: text

   drop/VDD  24.236 % (at most 2), 170 mV at g_port[1].u_descriptor.u_skid_high.u_macro (199.708, 48.624)
   drop/VSS  23.821 % (at most 2), 167 mV at g_port[1].u_descriptor.u_skid_high.u_macro (199.708, 48.624)

Diagnosis: the stacks from M5 to the M8 mesh had one V5 and one V6 cut each, about 20 ohm, and the macros had none at all (runs/power_grid.rst). The sign-off power on the workload was 128.9 mW, of which 103.4 mW are the macros, because sign-off adds the specification's macro figure to the clock-pin energy of the kit's macro views.

Fix: the grid of the specification's power grid section (commit 5245b6a), with M7 straps under M8 and M9 meshes of 2 um straps, M5 every 2.7 um, the macros' M5 grids joined to the M6 and M7 straps, and M6 of their own over the 64 × 64 register files. The supply now comes from the bump array of that section, and sign-off is fed at the same pads (signoff/bawku_tg.bumps.toml). The pending row for the drop was removed.

Trial run: the flow of commit a5d9275 built the layout in a trial folder, and ``signoff run signoff/bawku_tg.toml --only power,ir,grid,drc,routing -D build=next`` judged it:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 72 s
   PASS  routing      5 of 5 items passed, 499 s
   PASS  power        4 of 4 items passed, 506 s
   PASS  drc          3 of 3 items passed, 522 s
   FAIL  ir           2 of 3 items passed, 600 s
           fail pending/*: nothing fails under the pending row bawku_tg:ir: remove the row
   drop/VDD  0.91543 % (at most 2), 6.41 mV at g_bank[1].u_bank.u_timer.u_ram.u_macro (38.452, 13.92)
   drop/VSS  0.92129 % (at most 2), 6.45 mV at g_port[1].u_descriptor.u_skid_high.u_macro (199.708, 48.624)

============================== ============== ============== ============== ==================
Layout                         VDD            VSS            Power          Fed at
============================== ============== ============== ============== ==================
Sixth run (flow 95745b7)       24.24%         23.82%         128.9 mW       every M9 strap
Trial (flow a5d9275)           0.92%          0.92%          128.4 mW       the bump pads
============================== ============== ============== ============== ==================

The deck ran on 55 of the die's 273 windows, as before, and found no judged marker on the new via arrays of V6 to V8. The router left no violation.

Mutants
-------

The sixth run's draw: 24 of 30 over all modules (26 needed) and 15 of 20 in control logic (14 needed). The survivors each moved a grant by a timer visit, or a drain or a reload by a cycle, and the bench compared only bounds on such timing (runs/mutants.rst, second run).

Fix: the interface manual now fixes the cycle timing of grants, drains and reloads (Bawku-TG interface manual, Scheduling, Cycle timing), the model follows it cycle by cycle, and the bench compares the east ports, the descriptors and the blocks-sent totals with the model in every cycle of exact windows (commit 73ec118). The design was not changed. The pending row was removed.

============= ======== ======== ==========
Draw          Before   After    Needed
============= ======== ======== ==========
All modules   24 of 30 30 of 30 26 of 30
Control logic 15 of 20 20 of 20 14 of 20
============= ======== ======== ==========

The twelve bench runs take 29.6 s together, against 27.5 s before, and coverage stays at 99.7% of lines and 99.0% of branches.

Scheduled offsets
-----------------

On the sixth run's layout every group lay off its plan in the same direction, ``state_read`` by 14.5 ps at SS and 13.1 ps at FF. The ECO stage now trims the offset chains on the extracted parasitics before its repair rounds (commit f73867c, runs/offset_trim.rst).

On the new grid's first routed layout the trim left ``state_read`` 7.9 ps off at FF, and one leaf buffer of the tree drove nothing, because every register of its leaf had joined the ``cand`` group. The clock check failed on that driver, which had no parasitics:

.. code-block:: text

   FAIL clock tree drivers without parasitics: 1 (all nets: 10 unannotated, 0 partially annotated)
       clkbuf_leaf_55__012926_/Y

The tree step now removes a clock buffer left without loads (commit 95de6b4). The closure layout's skew table, SS / FF:

============== =============== =============== ===============
Group          Plan            Sixth run       Closure layout
============== =============== =============== ===============
``cand``       +60.0 / +33.0   +65.4 / +39.6   +56.2 / +37.1
``timer_read`` −60.0 / −33.0   −68.6 / −40.7   −57.4 / −34.7
``state_read`` −60.0 / −33.0   −74.5 / −46.1   −61.9 / −36.4
============== =============== =============== ===============

Every group lies within 4.1 ps of its plan at both corners. Insertion delay is 353.6 ps at SS and 228.1 ps at FF, and the skew among registers without an offset 25.7 and 22.3 ps.

Views
-----

The first check of the hand-off views failed at three scan inputs by up to 6.8 ps at SS. Each scan pin stood over a pin channel of the south macros, where no row reaches the edge, so its port buffer was placed beside the first flop of its chain, up to 17 fF of wire away. The view gives that wire as capacitance alone. Moving the buffers to the pins left scan_in[9] 7.2 ps off, because the nearest row was 10 um from the pin. The scan pins now stand over the longest stretch of rows on the south edge (commit 781ba2d), and every port lies within 1.3 ps of the block's own timing at SS and FF.

Closure run
-----------

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit 70f7926, with an empty build folder, in 1,985 s. Its layout is byte for byte the one that the flow had built in a trial folder from the same scripts at 8 threads (same DEF checksum), on which the integration notes' figures were read.

.. code-block:: text

   step gds passed in 172 s
   step check-bump-sources passed in 1 s
   SIGNOFF PASS bawku_tg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   step signoff-run passed in 1460 s
   step check-clocks passed in 82 s
   step check-cells passed in 9 s
   step scan-check-final passed in 6 s
   step xcheck passed in 1 s
   step equivalence passed in 32 s
   step handoff passed in 21 s
   step handoff-check passed in 187 s
   step handoff-check-bad passed in 2 s
   step floorplan-image passed in 11 s
   steps: 12 passed, 0 failed and listed as open, 0 failed

=========================== =============================== ===============================
Figure                      Sixth run (flow 95745b7)        Closure run (70f7926)
=========================== =============================== ===============================
Verdict                     open: ir, mutants; record fail  SIGNOFF PASS
Setup, func, SS / TT / FF   +10.2 / +99.1 / +141.6 ps       +7.8 / +97.6 / +135.7 ps
Hold, func, SS / TT / FF    +41.4 / +19.3 / +10.1 ps        +47.2 / +25.4 / +13.6 ps
Setup, shift, SS / TT / FF  +728.5 / +753.7 / +765.1 ps     +728.4 / +753.7 / +765.0 ps
Hold, shift, SS / TT / FF   +39.6 / +25.9 / +17.5 ps        +54.9 / +38.8 / +20.7 ps
Static drop, VDD / VSS      24.2% / 23.8% (M9 straps)       0.92% / 0.92% (bumps)
Power on the workload       128.9 mW                        128.0 mW
Mutants, all / control      24 of 30 / 15 of 20             30 of 30 / 20 of 20
Insertion, SS / FF          352.3 / 222.6 ps                353.6 / 228.1 ps
Skew, SS / FF               21.3 / 15.9 ps                  25.7 / 22.3 ps
Hold cells                  3.31% (by name)                 3.54% (from the stages' records)
SLVT share                  21.6%                           21.65%
Router violations, DRC      0, 0 judged                     0, 0 judged
Wire length                 774,089 um                      767,080 um
Cells placed                102,111                         102,841
=========================== =============================== ===============================

The functional setup margin fell by 2.4 ps, to +7.8 ps on the QP-state memory's read-modify-write loop, because the trim now holds the read clocks nearer their plan, and the repair rounds keep their 5 ps margin. The hold-cell share rose with the new layout's 7,589 hold cells, against 7,176. On the sixth run's layout the stages' records gave the same 3.31% as the count by name. Nothing was checked by hand in place of a sign-off check. Not run: the kit's DRC deck on the 218 windows that sign-off's sampling left out, and a check of the abstract by a chip-level router.

Release 1.0
-----------

Release 1.0 is commit 94181ce, which records the closure run. ``make signoff`` ran once more from a clean clone of it, with an empty build folder, and rebuilt the same layout: 12 of 12 steps passed in 1,890 s, and sign-off gave SIGNOFF PASS with 29 checks passed, the record among them, since every main figure lay within 2% of runs/signoff.csv. Then ``signoff run signoff/bawku_tg.toml --release`` on the same build:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bawku_tg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff release exit 0 after 1443 s

A first attempt at the release run was ended by the machine's memory limit while a trial of CI ran beside it, and was made again alone. The trial of CI on the release commit then failed one step, the clock check's bad case: the recipe had moved the ``cand`` registers onto a leaf whose long wire gave back +59.1 ps of offset, so the check passed on the bad layout. The recipe now takes the nominal leaf nearest the registers, and the check fails on it as it must, at +18.0 ps (commit 7ae0fa8).
