Release 1.1
===========

Release 1.1 gives the block the pin plan of the specification (Floorplan, Pins) and adds timing views of the scan shift mode. The RTL, the locked limits and the targets are those of release 1.0. The pin plan moved the clock roots to the pins and every signal pin to its place, so the layout is new and every figure was measured again.

The 1.1 run
-----------

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of commit bd34ee4 with an empty build folder, an empty home folder and cores 0 to 13, at 8 threads. All 14 steps passed in 2,196 s (36.6 min).

.. code-block:: text

   SIGNOFF PASS bawku_tg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   step signoff-run passed in 1484 s
   steps: 14 passed, 0 failed and listed as open, 0 failed

Step times: gds 219 s (every stage from synthesis), check-bump-sources 0 s, signoff-run 1,484 s, check-clocks 88 s, check-cells 9 s, scan-check-final 7 s, xcheck 1 s, equivalence 36 s, handoff 28 s, check-pin-table 1 s, handoff-check 305 s, handoff-check-bad 3 s, handoff-check-bad-shift 2 s, floorplan-image 13 s.

Its routed DEF is byte for byte that of the second pin-plan run (run record Pin plan), built from the same flow at 8 threads. Lines from the reports:

.. code-block:: text

   slack setup/func/SS 0.004916 ns (at least 0), g_bank[0].u_bank.u_state.u_ram_even.u_macro/rdata_out[41] to g_bank[0].u_bank.u_state.u_ram_even.u_macro/wdata_in[40]
   slack hold/func/FF 0.01058 ns (at least 0), ring_in_data[7] to u_ring_node.ring_in_data_q[7]$_DFF_P_/D
   drop/VDD  0.91529 % (at most 2), 6.41 mV at g_bank[1].u_bank.u_timer.u_ram.u_macro (38.452, 13.92)
   drop/VSS  0.92243 % (at most 2), 6.46 mV at g_port[1].u_descriptor.u_skid_high.u_macro (199.708, 48.624)
   total     129.1 mW on the run test=workload, mode func, corner TT
   PASS core_clk insertion delay 355.2 ps, limit 380 ps, at g_bank[1].u_bank.u_pick.cand_second_class[2]$_DFF_P_/CLK
   PASS hold-cell area 3.46% of standard-cell area, limit under 7%
   PASS SLVT cells 23113 of 102594, 22.53%, limit 28%
   step equivalence passed in 36 s
   XCHECK PASS
   pin table: doc/integration_pins.rst matches the layout
   view check: all passed, limit 5 ps

The project's own checks in the run: the clock check at SS and FF in both modes with the skew table, the cell check, the scan shift simulation through all 16 chains (12,028 flops, in the stitched order), the four-state check after reset, the equivalence of the routed netlist with the RTL, the abstract check, the pin table against the layout, the view check in func at SS, TT and FF and in shift at SS and FF, and both of its bad cases, which failed as they must. The floorplan check on the routed layout was added to make signoff after this run (commit 5b46c02), and the run of the release commit below made it.

The release commit
------------------

Release 1.1 is commit 3a06410, tagged v1.1 in the repository. After bd34ee4 it adds the floorplan check on the routed layout to make signoff (5b46c02), the pin-group labels of the floorplan picture (7ff38f0), and the documents and records of the 1.1 run. None of these changes the layout.

``make signoff`` ran on a clean clone of 3a06410 with an empty build folder, in the same way. All 15 steps passed in 2,323 s (38.7 min). The sign-off step gave SIGNOFF PASS with 29 checks passed, the record among them, because the run's figures equal those of runs/signoff.csv. The routed DEF is byte for byte the 1.1 run's, and so is the floorplan picture.

.. code-block:: text

   step check-floorplan-final passed in 38 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bawku_tg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   step signoff-run passed in 1496 s
   steps: 15 passed, 0 failed and listed as open, 0 failed

Step times: gds 185 s, check-bump-sources 1 s, check-floorplan-final 38 s, signoff-run 1,496 s, check-clocks 93 s, check-cells 14 s, scan-check-final 10 s, xcheck 1 s, equivalence 46 s, handoff 33 s, check-pin-table 1 s, handoff-check 383 s, handoff-check-bad 3 s, handoff-check-bad-shift 3 s, floorplan-image 16 s. On the routed layout the floorplan check passed all nine of its checks, the pin plan with 639 pins and the signal layers among them.

Then ``signoff run signoff/bawku_tg.toml --release`` ran on that build:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bawku_tg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 1,563 s.

The release commit's CI
-----------------------

``.ci/run`` ran on a clean clone of 3a06410 with an empty build folder and an empty home folder, on cores 0 to 13, as CI runs it. All 22 steps of ``make ci`` passed in 1,620 s (27 min), the pin plan's bad case (two bits of ``east0_desc`` swapped) and the clock check's bad case, which had failed on release 1.0's commit, among them.

.. code-block:: text

   step check-floorplan-pins-bad passed in 12 s
   step layout-check passed in 403 s
   step check-clocks-bad passed in 71 s
   steps: 22 passed, 0 failed and listed as open, 0 failed

Step times: bench 37 s, xcheck 1 s, xcheck-bad 1 s, coverage 49 s, mutants 226 s, place 38 s, early 205 s, check-floorplan 13 s, check-floorplan-bad 1 s, check-floorplan-pins-bad 12 s, check-bump-sources 0 s, check-bump-sources-bad 1 s, final 173 s, layout-check 403 s, equivalence 38 s, equivalence-bad 193 s, scan-check-final 7 s, scan-check-bad 11 s, check-clocks 96 s, check-clocks-bad 71 s, check-cells 8 s, check-cells-bad 36 s.

1.0 against 1.1
---------------

================================================ ================================== ==================================
Target (specification)                           1.0 (closure run, 70f7926)         1.1 run (bd34ee4)
================================================ ================================== ==================================
Sign-off, func and shift                         SIGNOFF PASS, 28 passed            SIGNOFF PASS, 28 passed
Setup func SS / TT / FF (at least 0)             +7.8 / +97.6 / +135.7 ps           +4.9 / +98.1 / +137.9 ps
TNS func and shift                               0                                  0
Hold func SS / TT / FF (at least 0)              +47.2 / +25.4 / +13.6 ps           +43.9 / +21.3 / +10.6 ps
Setup shift SS / TT / FF (at least 0)            +728.4 / +753.7 / +765.0 ps        +723.6 / +751.6 / +762.8 ps
Hold shift SS / TT / FF (at least 0)             +54.9 / +38.8 / +20.7 ps           +59.4 / +40.4 / +25.1 ps
Insertion delay SS / FF (at most 380 ps)         353.6 / 228.1 ps                   355.2 / 222.2 ps
Skew without offset SS / FF (at most 60 ps)      25.7 / 22.3 ps                     22.5 / 18.8 ps
Ring tree skew SS / FF                           2.3 / 2.9 ps                       2.4 / 3.1 ps
``cand`` SS / FF (plan +60 / +33, ± 15)          +56.2 / +37.1 ps                   +60.1 / +33.8 ps
``timer_read`` SS / FF (plan −60 / −33, ± 15)    −57.4 / −34.7 ps                   −53.8 / −34.0 ps
``state_read`` SS / FF (plan −60 / −33, ± 15)    −61.9 / −36.4 ps                   −58.2 / −36.3 ps
Hold buffers (under 7%)                          3.54%, 7,589 cells                 3.46%, 7,413 cells
SLVT (at most 28%)                               21.65%                             22.53%
IR drop VDD / VSS (at most 2%)                   0.915% / 0.921%                    0.915% / 0.922%
Power on the workload, TT                        128.0 mW                           129.1 mW
Router violations, judged deck markers           0, none (55 of 273 windows)        0, none (55 of 273 windows)
Global-route overflow                            0 (277 edges over 75%)             0 (331 edges over 75%)
Outline (1.6 : 1, at most 26,000 um²)            25,986 um²                         25,986 um²
Cells, synthesized / placed                      86,051 / 102,841                   86,051 / 102,594
Grant rate (1,000 per 1,000 cycles)              1,000                              1,000
Coverage lines / branches (90%)                  99.7% / 99.0%                      99.7% / 99.0%
Mutants all / control (85% / 70%)                30 of 30 / 20 of 20                30 of 30 / 20 of 20
Views against the block (within 5 ps)            1.24 ps, func SS and FF            0.49 ps func (SS, TT, FF), 0.90 ps shift (SS, FF)
Pins by the plan                                 no plan                            639 of 639
================================================ ================================== ==================================

The two margins that fell are explained in the run record Pin plan: the QP-state read clock lands 3.7 ps nearer its plan than on the closure layout, and the ring inputs, the worst hold at FF before and after, moved with their pins.

Not run: the kit's DRC deck on the 218 windows that sign-off's sampling left out, a chip-level route into the abstract, and the drop of an MX copy.
