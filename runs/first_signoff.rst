First whole sign-off run
========================

The flow was taken from the placed design through the clock tree, global and detailed routing, fill and GDS for the first time, on the RTL of commit 4920a03 (unchanged since) and the flow of commit bead8b9, in build/bawku_tg on 8 threads. The whole ``signoff run`` then ran in both modes (45 minutes, about 31 GB at its peak). The bench files were those of the working tree, which held bench changes that were not yet committed, so the function checks of this run are not a record of a commit.

Flow
----

The first detailed route left 656 violations, all but 11 along the pin edges of the two QP-state macros in R0 orientation. The router's report put them at the pins and called them "more nets than tracks" and "pins hemmed in by obstructions". Every R0 macro stood on the 48 nm M5 track grid, so a track ran through every one of its 24 nm pins, and the router stacked the pins' vias on that track along the edge. An MY macro's pin edge falls between two tracks, and its pins had 4 violations. The R0 macros now stand half a track pitch off the grid. The pins of the south edge had landed on M5 straps, which left shorts to VSS on ``ring_clk`` and ``ring_out_data[7]``; they are now placed after the grid. Each CCT macro stood 8 nm from its skid macro and broke the macros' obstruction spacing; it now keeps 48 nm. The router then finished with no violation.

Sign-off
--------

``SIGNOFF FAIL``, with 19 checks passed. The failures and what followed:

========== ================================================================================================= ==================================================================================================================================================================================================================
Check      Report                                                                                            Cause and fix
========== ================================================================================================= ==================================================================================================================================================================================================================
structure  58 unread inputs, ``west0_event[16]`` and 57 more                                                 Bits 59, 55:44 and 31:16 of each event record, which the interface manual defines as unused. Listed under ``[[allow]]``.
crossings  163 crossings with no ``[[crossing]]`` entry                                                      The ring crossing's request, acknowledge and ready flag (synchronizer), the two resets (reset) and the held command and reply words (qualified) are now listed.
electrical 10 pins over the 320 ps slew limit at SS, worst ``rebuffer47/A`` 338.7 ps                         Buffers from timing repair, on wires longer after routing than estimated. Repair after global routing now keeps 15% of the slew limit in hand, and an ECO stage repairs the routed design.
slack      shift hold −46.3 ps at SS, 73 endpoints; worst ``u_ring_node.ring_request`` to ``u_request_sync`` In shift scan_clk drives both trees, so the ring crossings are timed for hold on one clock, which the flow's functional repair never saw. A second session after the tree repairs hold with the shift constraints.
gatesim    12 runs fail on the final netlist: ``scan_out is 0x1fff in functional mode``                      The chains' last flops drove ``scan_out`` directly, where the RTL ties it to 0 and the interface manual says it is 0 in functional mode. Each chain now leaves through an AND gate with ``scan_en``.
power, ir  the workload fails on the final netlist                                                           Same cause as gatesim.
drc        87 markers of M6.W.2 (M6 at most 640 nm wide across its direction)                                The grid's stacked vias from M5 to M8 had M6 pads as tall as the 1.6 um M8 strap. The stacks now keep M6 and M7 at minimum width.
record     no row in runs/signoff.csv                                                                        The next whole run is recorded.
mutants    open: 24 of 30 over all modules (26 needed); 14 of 20 in control logic passed                     Listed in signoff/pending (runs/mutants.rst).
========== ================================================================================================= ==================================================================================================================================================================================================================

Figures of the run:

================================= =========================
Figure                            Value
================================= =========================
Setup slack, func SS / TT / FF    +15.1 / +99.1 / +141.2 ps
Hold slack, func SS / TT / FF     +26.1 / +16.9 / +8.8 ps
Hold slack, shift SS / TT / FF    −46.3 / −34.9 / −32.1 ps
Clock latency at SS (sign-off)    408.7 ps
Clock-pin slew, worst             44.0 ps
Router violations                 0
Placed cells, cell area           96,803, 12,925 um²
Utilization (cells, taps, macros) 68.0%
Wire length                       759,179 um
Coverage, lines / branches        99.7% / 98.8%
================================= =========================

Clock tree
----------

The project's clock check on this layout found the core tree's insertion delay at 505 ps at SS, over the 380 ps limit, and the ``timer_read`` offset at −96 ps against a plan of −60 ps. Several offset buffers had been hung straight on the clock mux output, whose AO22 cell then drove 23 loads with a 468 ps slew and delayed the whole tree. The tree step now starts each offset chain with a small buffer at its source net's driver, spaces a buffer every 40 um towards the pins, measures every group again after the last one is hung, and builds the tree with SLVT buffers. Sign-off's own clock check passed on this layout, since it judges propagation, clock-pin slew and port-register skew and not insertion delay.

Second run
----------

The second whole run took the layout of the flow at commit 48100cc, with the sign-off configuration of commit 83bca5a. It was stopped after 19 minutes, once every check but the slow clock and constraint audits had reported, to start the third run on the fixes below.

========== ============================================================================================ ===========================================================================================================================================================
Check      Report                                                                                       Cause and fix
========== ============================================================================================ ===========================================================================================================================================================
electrical 37 pins over the slew limit at SS, worst ``grant_result_oversize`` SE at 390 ps              The scan_en tree, which repair leaves alone while scan_en is under case analysis. Repairs after global routing and in the ECO rounds now include such nets.
electrical 16 ports meet logic with no buffer: ``scan_out[0]`` to ``scan_out[15]``                      The chains' output gates drove the ports. Each gate now drives a buffer of its own.
slack      shift hold −14.4 ps at SS, −22.8 ps at FF, 3 to 4 endpoints, ``scan_in[12]`` to a first flop Shift hold was repaired after the tree only, and later repairs time the functional mode alone. Shift hold repair now keeps 30 ps in hand.
gatesim    ``random_start`` from seed 2 on the final netlist: a ring frame with no command outstanding  The bench judged a frame that the ring node sent before any reset had acted. Ring frames now count only after the first ring reset.
ir         24.2% drop on VDD and 23.8% on VSS, at the port 1 skid macro                                 Open. The macros and the rows in the east channel reach the mesh only through M6 straps that end at the macro halos.
mutants    open: 24 of 30                                                                               Listed in signoff/pending.
========== ============================================================================================ ===========================================================================================================================================================

Structure, crossings, drc and power passed on this layout, and func setup and hold passed at all three corners.

Third and fourth runs
---------------------

The third run (flow of commit b760187) left a functional setup miss of 6.0 ps at SS on four endpoints (``g_bank[0].u_bank.clear_low[3]`` to ``cand_second_qp[1]``), shift hold misses of up to 30.0 ps on 5 to 8 endpoints (``scan_in[12]`` to a first flop), and one port with no buffer (``scan_in[10]``). Two causes were found in the flow, not the design:

* After ``extract_parasitics`` alone, a session with both corners loaded timed them on different parasitics. The ECO rounds therefore repaired against figures that a fresh session did not reproduce (setup +12.1 ps in the round, −12.3 ps on the same layout read again). The SPEF is now written and read for each corner.
* Functional setup repair removes buffers that it finds of no use. It took out shift hold cells on the scan inputs, and the port buffer of ``scan_in[10]``, in whose place hold repair then put a delay cell. No buffer is now removed after the tree, the shift hold cells are kept, and the nets from the data ports to their buffers are left bare.

The fourth run (flow of commit 51ed22f) passed functional setup and hold at every corner. It left one shift hold miss of 0.06 ps at FF (``scan_in[8]`` to a first flop) and 61 scan-enable pins over the slew limit (400 ps at worst), because the scan_en net is constant under case analysis and the repair saw no slew on it. The ECO rounds now repair slew with the case on scan_en lifted, and a shift hold round on the extracted routes follows them.

Fifth run
---------

The fifth run took the layout of the flow at commit 95745b7. It failed the exceptions check on the two functional-mode exceptions of the scan outputs, which matched no path once each chain's output was gated with scan_en; they were removed at commit 8088e74, whose constraints the early check in CI passes on the placed design, and the layout built with them is the same (102,111 cells, the same slacks on the flow's own extraction). Every other check passed but two, which stand open in signoff/pending:

======= =============================================================================== =================================================================================================================================================================================================================
Check   Report                                                                          Cause
======= =============================================================================== =================================================================================================================================================================================================================
ir      24.2% drop on VDD and 23.8% on VSS (2% allowed), worst at the port 1 skid macro The macros and the rows of the east channel reach the M8 and M9 mesh only through M6 straps that end at the macro halos. The macro grids need stacks up to the mesh, and the bumps must then be given as sources.
mutants 24 of 30 over all modules (26 needed)                                           Survivors on single QPs and rare timing (runs/mutants.rst).
======= =============================================================================== =================================================================================================================================================================================================================

========================= ======================================================================================================================
Figure                    Value
========================= ======================================================================================================================
Setup, func SS / TT / FF  +10.2 / +99.1 / +141.6 ps, TNS 0
Hold, func SS / TT / FF   +41.4 / +19.3 / +10.1 ps
Setup, shift SS / TT / FF +728.5 / +753.7 / +765.1 ps
Hold, shift SS / TT / FF  +39.6 / +25.9 / +17.5 ps
Router violations         0
Kit DRC                   no judged marker in the 55 of 273 windows that the deck ran on; 36,398 markers in 14 rules that stock blocks break too
Routed cells, cell area   102,111, 13,228 um² (the flow's own count, without taps and fillers)
Hold buffers              7,176 cells, 3.31% of cell area
SLVT share                21.6% of cells
Utilization               60.6% at start, 68.8% routed
Static IR drop            24.2% VDD, 23.8% VSS
========================= ======================================================================================================================

The project's clock check on the same layout (``make check-clocks``) passes in both modes at SS and FF: the core tree's insertion delay is 352.3 ps at SS and 222.6 ps at FF, skew among registers without an offset 21.3 ps and 15.9 ps, and every offset lies within 15 ps of its plan (runs/skew_table.rst). The scan shift check passes on all 16 chains of the routed netlist, and the routed netlist is proved equal to the RTL with scan_en held at 0. The clock-pin slew is not checked by a script of the project's own, because the SDC sets no limit on clock paths; sign-off's clock check holds it at 60 ps at typical.

Sixth run
---------

``make signoff`` at commit 3f2cb2c rebuilt the layout from the tree step on (the same 102,111 cells and slacks), made the whole run and then the project's own checks. Every sign-off check passed but the two open ones (ir, mutants) and record, whose figure of exceptions fell from 22 to 20 with the two scan output exceptions; the figures were recorded again with ``--record`` for that check. The clock, cell, scan shift, reset and equivalence checks passed. The whole command took 28 minutes.

RTL freeze
----------

No run of this pass called for a change of the RTL: every failure was in the flow, the bench or the sign-off configuration. The RTL is frozen as it stood at commit 4920a03. From here on, every change to rtl/ needs a reason from a report, a review or a failing test, given in its commit message.
