Release 2.5
===========

Release 2.5 mends one fault of release 2.4, seen at the pins in simulation. The change reaches the pick state of every QP in every bank, so the release is a new base layout at 0.8 ns with the outline, pin plan, supply straps and bumps of release 2.4, and no setting of the flow changed.

Fault and mend
--------------

A zero-delay QP going on alone after another QP of its half lost grant cycles
   The credit level ``cl`` of a QP counted to 3, and each memory half kept the credit beyond that level for one QP, the holder of the half's extra credit row. Every grant's refresh took the row for its own QP, also when that QP had no credit beyond its level. With QPs A and B of one half, A given 11 credits in cycle t and B 17 in t + 11, B's drain in t + 16 took the row with 7 credits beyond its level, and the refresh of A's grant of t + 16 took it back in t + 19 with none. When A ran dry, B's first three grants (t + 21 to t + 23) used its level of 3, and the refresh of its own first grant came too late for the picks of t + 24 and t + 25. A row held by one QP can't serve two that take turns, nor a QP whose class had no link credit while another ran, so the row is removed. Every QP's ``cl`` now counts to 7. The refresh of a grant in cycle g reaches the pick of the grant of cycle g + 6, so a QP granted in every cycle needs a level of 6 to carry its grants of g to g + 5, and a refresh sets the level to the credit less the grants in flight, up to 7. QP_CONTROL still reads the level as 0 to 3.

The level costs one more flop for each of the 512 QPs and a wider decrement, and removes the rows, their 64-cycle counts and the holder tests. The ``ready`` and ``stays`` terms test the level at two and three as before.

Review of the mend
------------------

The mend was reviewed on the requirements and on the specification and interface manual as first written for release 2.5 (Bawku-TG design review, Release 2.5 change). The reviewer worked the refresh timing, the count of grants in flight, the saturated credit and the ``ready`` and ``stays`` terms by hand, and ran 880 directed cases of a zero-delay QP restarted by a record, alone or just after another QP of its half, in a copy of the bench: none lost a grant cycle on the new RTL, and 366 did on release 2.4. The review found that the specification said that no grant goes beyond the credit, while up to five grants picked before a QP_STATE write's refresh are charged against the written credit, which saturates at 0, as the interface manual's rule for such a write allows and release 2.4 does too (U1). The specification now says so. It also found the refresh of ``cl`` placed at G2 in the specification's pipeline table (U2) and documents that still described the row (U3).

Tests
-----

``handover`` is chained onto the ``zero_delay`` run of the bench's list, so sign-off still has twelve runs, and ``make bench-ten-banks`` runs it on the last of ten banks. It holds the exact case above in a cycle-exact window at both halves, a sweep of 24 random trials with A given 8 to 40 credits in t and B 8 to 40 in t − 6 to t + 40, and five trials per half in which B's class has no link credit while A runs and opens at A's last grant, ten cycles before it or sixteen after, or in which A stops for its own link credit and starts again after B. Every expected grant cycle and every extra grant is checked.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Test (run)
     - Release 2.4
     - Bad cases
   * - ``handover`` (``zero_delay``)
     - ``handover: qp 0x040 not granted in t + 24, t + 25, granted in t + 40, t + 41 instead, exact case: qp 0x070 given 11 credits in t = 4141, qp 0x040 17 in t + 11``; 11 of 24 sweep trials and all ten blocked trials lost grant cycles, at two banks and at ten (``qp 0x941 not granted in t + 24, t + 25`` in bank 9)
     - ``level_three``, ``level_four``; after the run, ``stays_three_off``
   * - pick unit sweep
     - A QP alone in its bank, granted in every cycle that its half offers, with its refreshes three cycles after each grant
     - ``level_five`` (a level of five at most loses cycle 11 of ``ready1_even_idle_p0``)

Bench bad cases ``rich_row_any_refresh``, ``rich_row_2_3``, ``row_taker_expired`` and ``row_holder_runnable_inverted`` edited the row and are removed with it. The pick's two bad patches were carried over to the new ``ready`` and ``stays`` terms, and the bench's pick monitor reads the three-bit level.

Layout runs
-----------

The first trial (4006341 with the integration constraints of 199446d) is the flow on the new sources. It met timing, and sign-off's timing checks alone on it gave +10.5 ps of setup and +10.6 ps of hold, with a clean detailed route and 705 gcell edges over the global router's adjusted capacity after its repair, all with free tracks (495 on the 2.4 layout). Its views' ring_clk arrivals lay 12.7 to 15.6 ps after release 2.4's, and the view check failed the integration constraints by more than 5 ps until they took the new figures. The 2.5 run is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of 7600518 with an empty build folder. Its DEF is the same, byte for byte, as the first trial's. It took 4,508 s, and 25 of its 26 steps passed. ``check-floorplan-final`` failed on the starting utilization alone, 65.4% against 62% within two points: the outline is release 2.4's, and the 3,450 more synthesized cells raise the start from 63.7%. signoff/pending lists it after the run (dd7d2aa).

=========================================== ============ ============ ========== ==================================
Run (commit)                                Setup, SS    Hold         Power      Verdict
=========================================== ============ ============ ========== ==================================
first trial (4006341, 199446d)              +10.5 ps     +10.6 ps     not run    met; views' arrivals out of date
2.5 run (7600518)                           +10.5 ps     +10.6 ps     104.70 mW  SIGNOFF PASS, 28 passed
=========================================== ============ ============ ========== ==================================

Hold is the worst of both modes and all corners.

Figures
-------

Figures of the 2.5 run against release 2.4's:

===================================== =========================== ===========================
Figure                                2.4                         2.5
===================================== =========================== ===========================
Setup, func, SS / TT / FF             +11.6 / +98.1 / +139.2 ps   +10.5 / +103.5 / +139.9 ps
Hold, func, SS / TT / FF              +38.6 / +18.2 / +8.6 ps     +44.2 / +21.9 / +10.6 ps
Setup, shift, SS / TT / FF            +724.5 / +751.9 / +763.2 ps +701.2 / +737.8 / +754.7 ps
Hold, shift, SS / TT / FF             +55.9 / +36.7 / +25.5 ps    +55.5 / +38.7 / +21.9 ps
Insertion delay, core, SS / FF        360.1 / 228.7 ps            368.4 / 227.5 ps
Skew, core tree, SS / FF              27.6 / 25.0 ps              29.3 / 24.8 ps
Offset ``cand``, SS / FF              +58.6 / +36.2 ps            +59.9 / +34.7 ps
Offset ``timer_read``, SS / FF        −56.0 / −36.1 ps            −52.9 / −32.5 ps
Offset ``state_read``, SS / FF        −57.7 / −37.3 ps            −59.5 / −34.7 ps
Gated macro clock pin slew, SS / FF   55.3 / 40.1 ps              55.2 / 40.1 ps
Hold cells, share of cell area        3.65%                       3.48%
SLVT share of cells                   25.36%                      24.48%
Cells, synthesized / placed           93,136 / 111,888            96,586 / 116,804
Utilization, start / routed           63.7% / 73.0%               65.4% / 75.0%
Power in the window, TT               105.14 mW                   104.70 mW
Power over the whole run, TT          80.16 mW                    80.06 mW
Static drop, VDD / VSS                0.74% / 0.69%               0.74% / 0.69%
Coverage, lines / branches            99.75% / 98.72%             99.75% / 98.69%
Mutants caught, all / control         26 of 30 / 19 of 20         26 of 30 / 18 of 20
Bench runs, sign-off's time           96 s                        66 s
Scan flops in 16 chains               12,427                      12,849
===================================== =========================== ===========================

Setup at SS is worst in the QP-state loop of bank 0, from the odd memory's read data to its write data, and hold at FF at the ring's data input, a port path under the interface budget. The shift figures are sign-off's, with every register clocked; the flow's own record after its routed repair reads +57.3 ps at SS and +23.5 ps at FF.

Sign-off's report, 2.5 run (excerpt)::

    PASS  bench        17 of 17 items passed, 152 s
        note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        36 of 36 items passed, 516 s
    PASS  power        4 of 4 items passed, 1228 s
    PASS  mutants      2 of 2 items passed, 1390 s
        note: survivor 31 (all): rtl/bank_pick.sv:182: 'level[i][2] || (level[i][1] && level[i][0])' stuck at 0, in the logic of g_bank[0].u_bank.u_pick.stays
        note: survivor 109 (control): rtl/qp_state.sv:767: g_bank[1].u_bank.u_state.credit_qp[48] stuck at 0 in 'credit_qp[e][0] == h[0]', ...
    PASS  clocks       13 of 13 items passed, 2068 s
    figures: ... synth_cells=96586 ... power_mw=104.7 period_ns=0.8 setup_slack_ns=0.010482 hold_slack_ns=0.010586 ...
    SIGNOFF PASS bawku_tg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not checked or open
-------------------

* The starting utilization of 65.4% misses the planned 62% by more than the floorplan check's two points, with the outline kept for integration (signoff/pending).
* Mutants 31 and 109 of the 2.5 run survived its bench, besides the macro clock gates' two and release 2.4's 31 and 104 (now 32 and 102). Copies of 31 and 109 made by hand over the whole vector of every bank fail ``handover`` and ``drain_rate`` (bad cases ``stays_three_off`` and ``entry_six_even``, added after the run and run alone with ``make bench-bad-CASE``), so sign-off's netlist form of each reaches a QP or an entry that no run drives through that rule.
* ``handover`` does not make its two QPs share a class or stop one by a disable or a port change, and it allows a QP up to 12 cycles from the record that opens its class, a bound of its own.
* No run counts the grants charged after a QP_STATE write from the write's slot (U1).
* The model of the pick pipeline (Bawku-TG protocol models) still has the plan's two-bit level refreshed at G2 and was not run.
