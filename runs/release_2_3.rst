Release 2.3
===========

Release 2.3 mends four faults of release 2.2's RTL that were seen at the pins in simulation, and states the shift timing of every register behind a clock gate in the constraints that every timer reads. The RTL changes reach the pick's withhold flags, the QP-state loop and the event receivers, so the release is a new base layout at 0.8 ns with the outline, pin plan, supply straps and bumps of release 2.2, as releases 2.0 and 2.2 were.

Faults and mends
----------------

Records for one half dropped within the acceptance rate
   Each drain cleared its entry only at the end of the next cycle, and the drain request still offered that entry in the next cycle, so every entry took two slots. Under a stream of grants of the half, slots came only from withholds that began three cycles after a table reached five entries or a drain had waited four cycles. A drain now skips the entries that an access clears in that cycle. Every credit or BECN record that will take a new entry books a withheld grant cycle of its QP's half, the first from four cycles after the pins, decided from the west input register a cycle before the decoded record, so the slot comes when the entry has been written (Bawku-TG interface, Cycle timing).

A ring read cut by a core reset answered done with data 0
   The core side of the ring crossing cleared its reply words with the core reset, while the ring side, which sees the reset two ring cycles late, could still take them on the acknowledge from before it. The reply words now have no reset, so they keep what the finished command wrote, and the crossing's reason in the sign-off configuration holds through a core reset.

CCTI ticks lost while a sweep ran
   A tick that came during a half's sweep of its port set a one-bit flag, so every further tick of that sweep was lost. Each half now counts the ticks of each port, a sweep lowers every index by the ticks counted when it began, down to ``ccti_min``, and the ticks of a running sweep go to the next one. The subtract of the count, stacked on the BECN raise in G2, cost the first trial layout 38 ps (below), so a sweep step lowers the stored index and leaves the QP's pending BECN to a later access, clearing ``zd`` as a late BECN does.

A zero-delay QP lost three grant cycles after an access to another QP of its half
   Each half keeps the credit beyond the two-bit level for one QP, and any refresh took it over, so the drain of an idle QP took it from the QP being granted. A grant's refresh now takes it, and another access only from a holder with no count left, not granted for 64 cycles, or whose timer was loaded since. An access of the holder itself always replaces its count, so a QP_STATE write that lowers its credit lowers its level.

Review of the mends
-------------------

The mends were reviewed on the RTL before the last layout (Bawku-TG design review, Release 2.3 change). The review reproduced three faults in the bench. With every record booking a cycle, the workload made 999 grants per 1,000 cycles and lost five descriptors of the power window (S1), and a burst of eight credit records and eight BECNs followed by a ninth BECN dropped that BECN, because drains took every credit entry first (S2). The RTL was changed again: a half's fixed withheld cycle gives way to a cycle booked for the other half, a record that will merge into an entry books nothing, and the drain takes the BECN table first when it held more waiting entries. The workload is back at 1,000 grants per 1,000 cycles with 3,750 descriptors in the window, and the even-QP run makes 649 grants per 1,000 cycles, against 636 in release 2.2 and 455 with every record booking.

Tests
-----

Each test below is in the bench's run list and fails on release 2.2's RTL. Each bad case puts back one part of release 2.2's behaviour in a copy of the sources and must fail its run (``make bench-bad``).

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Test (run)
     - Release 2.2
     - Bad cases
   * - ``drain_rate`` (``overflow``)
     - ERRORS 0x03 after patterns a and c; QP 0x008's index at 23 after 24 BECNs
     - ``drain_used_entries``, ``records_unbooked``, ``drain_credit_first`` (pattern d)
   * - ``rich_refresh`` (``workload``)
     - QP 0x012 granted 21 times in cycles t to t + 30 after a credit record for QP 0x018, where the model expected 24
     - ``rich_row_any_refresh``, ``records_all_booked``, ``fixed_cycle_kept``; ``fixed_cycle_kept_all_booked`` fails the workload's rate and window checks
   * - ``reset_read`` (``ring``)
     - 5 of 20 reads answered done with 0, for example QP_TEMPLATE 0x1007a2, which held 0xd8cf4e3ffb3cee60; 15 of 108 at core_clk 1.6 ns and ring_clk 19 ns
     - ``reply_words_reset``
   * - ``ccti_tick`` (``overflow``)
     - at ``ccti_timer`` 1 and idle, 24.5 tick periods lowered an index by 13; at 2 under load, 12.25 periods by 10
     - ``sweep_tick_flag``

The bench's model follows the new drain order, the booked withholds and the fixed cycle that gives way, and ``workload`` now fails unless it makes 1,000 grants per 1,000 cycles and the ports take one descriptor in every cycle of the power window.
Why a new base layout
---------------------

The mends add registers and logic in every bank (the booked-cycle counts and their compares, the tick counts and floors, the drain order, the rich row's idle count) and a path from each west input register into every bank's withhold flags, which the pick registers at the start of P1. The tick subtract sits in the QP-state loop, whose write data closed at +5.7 ps in the flow's report of the 2.2 layout. A functional ECO would copy those cones into the routed database across the loop and the pick, whose start points had about +21 ps, so the change was laid out as a new base at 0.8 ns with release 2.2's outline, pin plan, supply straps and bumps, and no setting of the flow changed.

Shift timing
------------

The shift constraints held ``scan_en`` at 1 by case analysis at the port. With the kit's own Liberty, OpenSTA then drops the clock through every clock gate, whose SE is tied to ``scan_en``, so the project's clock check and any timer that reads that Liberty time only 8,415 of the 12,031 scan inputs in shift. Sign-off reads its own copy of the cells, in which the gate's arc has no condition, and on the 2.2 layout it clocked all 12,045 registers in shift with either form of the constraints, 3,078 of them behind the 183 gates, with a worst shift hold of +67.1 ps at SS and +25.8 ps at FF among those. The case now stands on the scan flops' SE pins, and ``scan_en`` is bounded as an input that the tester holds, so every timer sees the same clocks. The flow's shift hold repair in the tree and ECO steps reads the constraints as they stand, and the ECO step records its worst shift hold at each corner after its repair is routed, which ``make check-shift-hold`` fails on when it is negative, missing or older than the layout.

Sign-off's shift timing of the 2.2 layout, with the constraints before and after:

=============================================== ================================ ================================
Figure                                          Case on ``scan_en``              Case on the SE pins
=============================================== ================================ ================================
Registers with a clock, each corner             12,045 of 12,045                 12,045 of 12,045
Setup endpoints, each corner                    25,898 and 16 outputs            26,510 and 16 outputs
Hold endpoints, each corner                     25,352 and 16 outputs            25,352 and 16 outputs
Setup, SS / TT / FF                             +680.7 / +724.8 / +746.7 ps      the same
Hold, SS / TT / FF                              +51.5 / +32.7 / +19.2 ps         the same
=============================================== ================================ ================================

The 612 new setup endpoints are on ``scan_en``'s own bounded paths: the gates' SE pins, the leaves of its buffer tree and the scan outputs' AND gates. The functional figures did not move.

Layout runs
-----------

Every run below is the unchanged flow on the sources of its commit. The first trial carried the tick subtract on top of the BECN raise in G2, and the QP-state write data of bank 0 missed setup by 38.1 ps, against +5.7 ps in the flow's report of the 2.2 layout, so the sweep step was changed to lower the stored index. The third trial carried the review's changes. The first 2.3 run, ``make signoff`` from a clean checkout of 7256e15, passed every check of sign-off but one: its electrical check found ``scan_en`` wired from its pin straight to a scan flop's SE pin and a scan-out gate. The port had no buffer, because the flow's port buffering leaves out an input that the functional constraints hold at 0, and with the case on ``scan_en`` in shift sign-off had not judged it either. The flow now gives ``scan_en`` a buffer at its pin, as it does the clock inputs. Its handoff check also failed, on the mean clock arrivals of release 2.2 that the integration constraints still carried, and those of the layout with the buffer were written into them (adfb12b). The 2.3 run is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of 42e842c with an empty build folder. The integration constraints of adfb12b were brought into that checkout before its hand-off step, which is the first step that reads them, and its DEF is the same, byte for byte, as that of the flow's run of 42e842c from which their arrivals were measured.

=========================================== ============ ============ ========== ==================================
Run (commit)                                Setup, SS    Hold         Power      Verdict
=========================================== ============ ============ ========== ==================================
first trial (e5f5ba1)                       −38.1 ps fl  +10.3 ps fl  not run    setup missed in the QP-state loop
second trial (91b47e8 with d32e685)         +14.9 ps fl  +11.3 ps fl  not run    met; the review's S1 and S2 followed
third trial (d1a6463)                       +5.1 ps fl   +9.5 ps fl   103.58 mW  met
first 2.3 run (7256e15)                     +10.5 ps     +8.5 ps      103.58 mW  SIGNOFF FAIL: electrical, ``scan_en``
2.3 run (42e842c)                           +7.7 ps      +11.1 ps     103.44 mW  SIGNOFF PASS, 28 passed
=========================================== ============ ============ ========== ==================================

"fl" marks the flow's own report. Hold is the worst of both modes and all corners.

Figures
-------

Figures of the 2.3 run against release 2.2's:

===================================== =========================== ===========================
Figure                                2.2                         2.3
===================================== =========================== ===========================
Setup, func, SS / TT / FF             +9.7 / +97.9 / +137.9 ps    +7.7 / +95.7 / +136.7 ps
Hold, func, SS / TT / FF              +53.4 / +28.1 / +15.2 ps    +46.0 / +22.7 / +11.1 ps
Setup, shift, SS / TT / FF            +680.7 / +724.8 / +746.7 ps +720.2 / +748.7 / +760.9 ps
Hold, shift, SS / TT / FF             +51.5 / +32.7 / +19.2 ps    +53.3 / +37.6 / +22.3 ps
Insertion delay, core, SS / FF        359.5 / 225.5 ps            379.5 / 234.8 ps
Skew, core tree, SS / FF              25.5 / 16.4 ps              19.1 / 17.0 ps
Offset ``cand``, SS / FF              +58.6 / +35.2 ps            +66.6 / +39.3 ps
Offset ``timer_read``, SS / FF        −53.4 / −32.5 ps            −57.8 / −34.1 ps
Offset ``state_read``, SS / FF        −62.8 / −36.8 ps            −71.7 / −42.6 ps
Gated macro clock pin slew, SS / FF   55.6 / 40.3 ps              55.5 / 40.3 ps
Hold cells, share of cell area        3.69%                       3.56%
SLVT share of cells                   23.86%                      22.08%
Cells, synthesized / placed           85,868 / 102,774            87,091 / 104,651
Power in the window, TT               104.22 mW                   103.44 mW
Power over the whole run, TT          82.10 mW                    79.15 mW
Static drop, VDD / VSS                0.73% / 0.69%               0.73% / 0.69%
Coverage, lines / branches            99.86% / 99.19%             99.73% / 98.66%
Mutants caught, all / control         28 of 30 / all              26 of 30 / 20 of 20
Bench runs, sign-off's time           53 s                        87 s
===================================== =========================== ===========================

Setup at SS is worst at the east port's stall input, and hold at FF at a ring input, both port paths under the interface budgets. The shift figures are sign-off's, with every register clocked; the flow's own record after its routed repair reads +53.3 ps at SS and +20.7 ps at FF.

Sign-off's report, 2.3 run (excerpt)::

    PASS  electrical   13 of 13 items passed, 788 s
    PASS  slack        36 of 36 items passed, 803 s
    PASS  power        4 of 4 items passed, 1744 s
    PASS  mutants      2 of 2 items passed, 1570 s
        note: survivor 6 (all): rtl/qp_state.sv:711: 'credit_keep[e] && credit_qp[e][0] == h[0]' stuck at 0 ...
        note: survivor 18 (all): rtl/clock_gate.sv:8: ... stuck at 1 at pin CLK of g_bank[1].u_bank.u_state.g_entry[7].u_becn_raise_gate.u_icg
    PASS  clocks       13 of 13 items passed, 2850 s
    figures: ... power_mw=103.44 period_ns=0.8 setup_slack_ns=0.007663 hold_slack_ns=0.011131 ...
    SIGNOFF PASS bawku_tg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not checked or open
-------------------

* Mutants 6 and 18 of the 2.3 run survived, because no run drained idle QPs' credit entries in bank 0's odd half or held eight BECNs in bank 1's table at once. ``idle_drain`` and ``becn_table``, added after the run, fail on copies of both made by hand (``QP_CONTROL timer expired 1, credit level 0, expected -1 and 3`` for the drain's search of entry 5 in bank 0's odd half, and ``qp 0x1ca holds credit 0 and index 0, records sent for 0 and 3`` for bank 1's BECN entry 7), and pass on the sources. Sign-off's mutant check ran on them in CI, not in the 2.3 run, and caught 28 of 30 there, mutants 6 and 18 among them, with the two survivors of release 2.2's kinds left.
* The tests of the mends run at the block's two banks; no build of the bench at ten banks was run.
* The run at ``reset_read``'s full sweep (108 reads) runs in the relation list, not in sign-off's bench, which runs 20 of them.
