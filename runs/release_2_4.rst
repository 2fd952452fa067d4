Release 2.4
===========

Release 2.4 mends two faults that release 2.3's mends left in the RTL, both seen at the pins in simulation. The change reaches every bank's withhold flags, drain request and extra credit row, so the release is a new base layout at 0.8 ns with the outline, pin plan, supply straps and bumps of release 2.3, and no setting of the flow changed.

Faults and mends
----------------

Records dropped when a record's entry was cleared before it arrived
   A record was judged one cycle after the pins to merge into its QP's pending entry, and booked no withheld cycle, whenever that entry was held then. A drain in the next two cycles, or the read of a grant made in that cycle or the next, could still clear the entry before the record reached the table, and the record then took an entry with no slot booked for it. A burst of eight records for other QPs of the half that followed found the table full, and its last record was dropped. A record is now taken to merge only when its entry is sure to be held when it arrives: no access of the QP in the cycle of the judgement, no grant of the QP in ``grant_q``, and no withheld slot in the next cycle, whose drain takes the lowest entry. A drain in a slot that its half did not withhold passes over every QP with a record at the pins in the two cycles before, so that drains in free slots, which are common under traffic, never make a record book a cycle of its own. A record taken to merge is judged again a cycle later, where a CCTI sweep step or ring access can still clear its entry, and a booked cycle whose slot a reload or ring access takes is booked again (Bawku-TG interface, Cycle timing).

A zero-delay QP given credit after a dry spell lost grant cycles
   A drain of another QP of the half took the half's extra credit row from a QP that had just taken it by its own drain, since a non-grant take left the row marked idle. The QP's first three grants then used its level of 3, and the pick saw it without credit until the refresh of its first grant. A non-grant access now takes the row only for an enabled QP that the access leaves at zero delay, restarts the holder's 64 cycles, and takes it only from a holder without extra credit, one that cannot be granted back to back now, one not granted for 64 cycles since it took the row, or one whose timer was loaded. A grant's refresh still takes the row, and the holder's own access still replaces its count.

Review of the mends
-------------------

The mends were reviewed on the requirements and on the specification and interface manual as first written for release 2.4 (Bawku-TG design review, Release 2.4 change). The review worked the manual's rules by hand and on a cycle model of one half, and found that a record whose entry the drain of a withheld slot cleared in the cycle after its judgement booked a cycle one later than a record for a new QP would, so two records for one QP followed by a burst of eight at the next cycle still dropped the burst's last record (T1). It also found that the extra credit row went only to a QP whose timer had expired, so a QP enabled and given credit before its first timer compare lost grant cycles (T2), and that the manual's sentence on a booked cycle that meets a cycle withheld for another reason could be read two ways (T3). The RTL was changed again: a record books in the cycle after the pins whenever its half withholds that cycle's grant, and the row goes to any enabled QP that the access leaves at zero delay. The manual now says that such a cycle is taken and the record withholds no further one, which is what the count of booked cycles does.

Tests
-----

Each new test is chained onto a run of the bench's list, so sign-off still has twelve runs. ``make bench-ten-banks`` builds the bench at ten banks and runs ``record_renew``, ``rich_drain``, ``drain_rate``, ``rich_refresh``, ``becn_table`` and ``zero_delay`` there, and fails unless every run reports the pick monitor of bank 9. Each bad case puts one part of the old behaviour back in a copy of the sources and must fail its run (``make bench-bad``).

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Test (run)
     - Release 2.3, or the first mend where noted
     - Bad cases
   * - ``record_renew`` (``overflow``)
     - ``record_renew: ERRORS 0x02 after 30 rounds with x's records 4 cycles apart to half 0 of bank 0, records dropped``, and at ten banks 3,816 credits missing from one QP of bank 9 after 76 rounds. The review's T1 cases on the first mend (e7b5b02): ``qp 0x050 granted in withheld t + 6 with x's credit records 2 cycles apart before a burst`` and ``ERRORS 0x02 ... records dropped``
     - ``records_judged_once``, ``next_slot_merge``
   * - ``merge_cleared`` (``overflow``)
     - not run on release 2.3, which has no second judgement. A ring read of a QP in the cycle of its record's second judgement must cost the half's zero-delay QP grant cycle t + 5
     - ``record_second_judgement_off``
   * - ``rich_drain`` (``zero_delay``)
     - ``rich_drain: qp 0x016 not granted in t + 12, t + 13, t + 14, granted in t + 35, t + 36, t + 38 instead, after a dry spell of 31 cycles``, and in 27 of 31 trials of bank 9 at ten banks. The review's T2 case on the first mend: ``qp 0x0de not granted in t + 46, t + 47, t + 48 ... drained before its timer compare in t + 40``
     - ``rich_row_2_3``, ``row_taker_expired``
   * - ``zero_delay``, two exact cases
     - A dry QP's second record two cycles behind its first is passed over by the drain of the free slot t + 4 and drained in t + 5, and a BECN reload that takes a cycle booked for its half during a burst makes the half book one more cycle
     - ``drain_pass_over_off``, ``slot_rebook_off``

The bench's model books by the new rules. It also withheld a grant cycle for a full table one cycle early, from x − 2 where the manual and the RTL say x − 3, which no exact test had reached before ``record_renew``. The pick's bound monitor now judges a pick's QPs by the class flags that P2 used for it, since the per-QP flags lag them by a cycle: on the first mend, a QP whose class P2 masked in two picks counted as waiting, and the monitor stopped the workload on four grants in a row to the other half. ``zero_delay``'s last-entry case fills the table with seven idle QPs ahead of the dry QP's record, since the pass-over drained that record while the runner was still ready, and ``stall+clip`` makes its clips across an ERRORS write from pairs of records of one cycle, since an entry that two fillers held saturated no longer lasts over the write.

Why a new base layout
---------------------

The mends add logic in every bank: a second judgement of each record at the decode register with its compares against the tables, the drain request's pass-over compares against the four records in flight, the history of withheld slots and booked slots, and the extra credit row's flags selected from the pick's per-QP enables. The booking count sits on the path from the west input registers into the pick's withhold flags, which start P1. A functional ECO would copy those cones into every bank of the routed database, so the change was laid out as a new base at 0.8 ns with release 2.3's outline, pin plan, supply straps and bumps.

Layout runs
-----------

Every run below is the unchanged flow on the sources of its commit. The first trial (a690377) missed setup by 9.1 ps at placement, on a path of 32 levels from a west input register through the pass-over compares, the drain row and the access mux into the count of booked cycles, and it was stopped there. The judgements then took their access test from registers: a record's own QP is passed over by every drain outside a withheld slot, so only the drain of a withheld slot, whose row comes from the table alone, can clear its entry. The second trial (e7b5b02) met timing, and sign-off's timing checks alone on it gave +7.9 ps of setup and +9.6 ps of hold. The review's T1 and T2 changes followed, and the third trial (2f68259) gave the layout of the release. A first run of ``make signoff`` from a clean checkout of 00fdb93 was stopped in its sign-off step, because its bench still had the model of the first mend and failed the exact cycles of ``rich_refresh`` and ``record_renew``; its sign-off design check also failed the bench's ``NUM_BANKS`` parameter on the design, which the ten-bank build now sets in a copy of the top instead. A second run from 9ab0c67 was stopped for the ``merge_cleared`` test. The 2.4 run is ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of 43ef72f with an empty build folder; its DEF is the same, byte for byte, as that of the third trial, from which the integration constraints' clock arrivals were measured (00fdb93). It took 6,102 s, and 25 of its 26 steps passed; ``equivalence-bad`` failed (below).

=========================================== ============ ============ ========== ==================================
Run (commit)                                Setup, SS    Hold         Power      Verdict
=========================================== ============ ============ ========== ==================================
first trial (a690377)                       −9.1 ps pl   not read     not run    setup missed at placement, stopped
second trial (e7b5b02)                      +7.9 ps      +9.6 ps      not run    timing met; the review followed
third trial (2f68259)                       +6.5 ps fl   +10.4 ps fl  not run    met
first 2.4 run (00fdb93)                     not read     not read     not run    stopped: bench on the old model
second 2.4 run (9ab0c67)                    not read     not read     not run    stopped for ``merge_cleared``
2.4 run (43ef72f)                           +11.6 ps     +8.6 ps      105.14 mW  SIGNOFF PASS, 28 passed
=========================================== ============ ============ ========== ==================================

"fl" marks the flow's own report and "pl" the flow's placement report. Hold is the worst of both modes and all corners.

Figures
-------

Figures of the 2.4 run against release 2.3's:

===================================== =========================== ===========================
Figure                                2.3                         2.4
===================================== =========================== ===========================
Setup, func, SS / TT / FF             +7.7 / +95.7 / +136.7 ps    +11.6 / +98.1 / +139.2 ps
Hold, func, SS / TT / FF              +46.0 / +22.7 / +11.1 ps    +38.6 / +18.2 / +8.6 ps
Setup, shift, SS / TT / FF            +720.2 / +748.7 / +760.9 ps +724.5 / +751.9 / +763.2 ps
Hold, shift, SS / TT / FF             +53.3 / +37.6 / +22.3 ps    +55.9 / +36.7 / +25.5 ps
Insertion delay, core, SS / FF        379.5 / 234.8 ps            360.1 / 228.7 ps
Skew, core tree, SS / FF              19.1 / 17.0 ps              27.6 / 25.0 ps
Offset ``cand``, SS / FF              +66.6 / +39.3 ps            +58.6 / +36.2 ps
Offset ``timer_read``, SS / FF        −57.8 / −34.1 ps            −56.0 / −36.1 ps
Offset ``state_read``, SS / FF        −71.7 / −42.6 ps            −57.7 / −37.3 ps
Gated macro clock pin slew, SS / FF   55.5 / 40.3 ps              55.3 / 40.1 ps
Hold cells, share of cell area        3.56%                       3.65%
SLVT share of cells                   22.08%                      25.36%
Cells, synthesized / placed           87,091 / 104,651            93,136 / 111,888
Power in the window, TT               103.44 mW                   105.14 mW
Power over the whole run, TT          79.15 mW                    80.16 mW
Static drop, VDD / VSS                0.73% / 0.69%               0.74% / 0.69%
Coverage, lines / branches            99.73% / 98.66%             99.75% / 98.72%
Mutants caught, all / control         26 of 30 / 20 of 20         26 of 30 / 19 of 20
Bench runs, sign-off's time           87 s                        96 s
Even-QP run, grants per 1,000 cycles  649                         564
===================================== =========================== ===========================

Setup at SS is worst in the QP-state loop of bank 0, from the even memory's read data to its write data, and hold at FF at the ring's strobe input, a port path under the interface budget. The shift figures are sign-off's, with every register clocked; the flow's own record after its routed repair reads +58.1 ps at SS and +24.1 ps at FF.

Sign-off's report, 2.4 run (excerpt)::

    PASS  bench        17 of 17 items passed, 230 s
        note: the runs took 96 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        36 of 36 items passed, 709 s
    PASS  power        4 of 4 items passed, 1360 s
    PASS  mutants      2 of 2 items passed, 1935 s
        note: survivor 24 (all): rtl/bank_pick.sv:168: 'enable[i] && timer_zero[i] && class_ready[i]' inverted ...
        note: survivor 31 (all): rtl/qp_state.sv:691: ... stuck at 1 in 'incoming_entry[p] = 1'b1;' ...
        note: survivor 104 (control): rtl/qp_state.sv:717: ... stuck at 1, in the logic of g_bank[0].u_bank.u_state.credit_ready
    PASS  clocks       13 of 13 items passed, 3008 s
    figures: ... power_mw=105.14 period_ns=0.8 setup_slack_ns=0.011645 hold_slack_ns=0.008587 ...
    SIGNOFF PASS bawku_tg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not checked or open
-------------------

* Mutants 24, 31 and 104 of the 2.4 run survived its bench. Copies of 24 and 104 made by hand over the whole vector of every bank fail ``rich_drain`` (bad cases ``row_holder_runnable_inverted`` and ``credit_always_coming``, added after the run and run alone with ``make bench-bad-CASE``), so sign-off's netlist form of each reaches a QP or an entry of bank 0 that no run drives through that rule. Mutant 31 differs from the sources only after a record ahead of the judged one was dropped for a full table.
* The make signoff step ``equivalence-bad`` failed in the 2.4 run: the register of the ring strobe input is named by a new kind of flop in this synthesis, and the bad case's edit no longer matched it. The edit now takes any such name, and ``make equivalence-bad`` on the same netlist then proved both bad copies different (east0_valid and a ring output).
* No run reaches the second judgement of a record by a CCTI sweep step, and no run has a ring access take a booked slot.
* The even-QP run's rate fell from 649 to 564 grants per 1,000 cycles. The manual states no rate for one half alone under a record stream.
