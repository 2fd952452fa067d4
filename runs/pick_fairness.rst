Pick fairness
=============

Release 2.2 fixes the starvation of a ready QP by the pick's round robin (Bawku-TG design review, P9). Release 2.1 left it open: in ``saturate`` at core_clk 0.80 ns, ring_clk 12.37 ns and a first ring edge at 0.05 ns, QP 0x022 stayed ready for 1,227 cycles without a grant, because bank 0's round of grants lasted 44 cycles, four withhold periods, and the same visit of its group met the even half's withheld cycle every round.

Cause
-----

The released pick searched a bank's 256 QPs as one round robin, in groups of 16 neighbouring QPs with both memory halves mixed, and moved the group and member pointers to the QP after each grant. A withhold hides a whole half, so a grant of the other half moved the pointers past every ready QP of the withheld half that lay before it. The round's length follows the number of ready QPs, not the bank count, so nothing kept it off a multiple of the eleven-cycle withhold period, and on-demand withholds, which follow the records, can hide a half in any pick.

Rule
----

The rule was chosen on the pointer model before any layout (Bawku-TG protocol models, Pick pointers). Its verdicts:

=========================== ============================================= ======================================
Rule                        Withholds                                     Verdict
=========================== ============================================= ======================================
released                    fixed alone, no reload, no mask               fails: more than 100 passes, where rule 3 holds 21
pointers held at hidden QP  free                                          fails: one zero-delay QP takes every grant
held once after a withhold  free                                          fails, as any rule kept to the released search must
a round robin in each half  free, with reloads, masks and the other bank  proved at 6n − 3 for n = 1 to 6
=========================== ============================================= ======================================

No rule built from ``grant_q``, the delayed withhold flags and the pointers can hold a bound counted in the picks in which a QP's half offers candidates, because any rule kept to the released search loses to a withhold placed where the QP would come first. So the fix changes the search, and release 2.2 is a new base layout, as release 2.0 was, with the outline, pin plan, supply straps and bumps of release 2.1. In the new pick each memory half has its own group pointer and member pointers (8 groups of 16 QPs, QP bits 7:5), and a one-bit register gives the first turn to the half not granted last. The first candidate is the first of that half, the second the same half's second or the other half's first.

Pick paths
----------

The per-QP ready nets now feed one search per half, and each group holds 16 QPs of one half. The search over 8 groups is one merge level shorter than over 16, and the choice between the halves adds one mux level, so P1 keeps its depth. Sign-off's worst setup path into ``cand`` at SS:

============ ============================================================ =========
Layout       Path                                                         Slack
============ ============================================================ =========
2.1          ``clear_high[13]`` to ``cand_second_stays`` in bank 0        +24.2 ps
2.2          ``group_withhold[5]`` to ``cand_second_stays`` in bank 0     +21.2 ps
============ ============================================================ =========

Runs
----

One run of the flow built the layout from the changed sources (``make gds``, 5 min 40 s on eight threads), with no setting changed, and sign-off's slack, electrical and clock checks passed on it at the first try. A second sign-off run on that layout took every other check but the bench, coverage, mutants and gate simulation, and all passed, with 104.22 mW in the window, but for the goals check, which could not find the bench's figure that the run did not make. The 2.2 run rebuilt the same layout from a clean checkout. Synthesis gave 85,882 cells (2.1: 85,999). The worst setup path stays in the QP-state loop of bank 0's odd half.

Figures of the 2.2 run against release 2.1's (the 2.0 layout):

===================================== =========================== ===========================
Figure                                2.1                         2.2
===================================== =========================== ===========================
Setup, func, SS / TT / FF             +21.1 / +107.3 / +145.5 ps  +9.7 / +97.9 / +137.9 ps
Hold, func, SS / TT / FF              +47.3 / +25.1 / +12.3 ps    +53.4 / +28.1 / +15.2 ps
Setup, shift, SS / TT / FF            +699.8 / +733.2 / +749.9 ps +680.7 / +724.8 / +746.7 ps
Hold, shift, SS / TT / FF             +54.6 / +40.7 / +16.8 ps    +51.5 / +32.7 / +19.2 ps
Insertion delay, core, SS / FF        369.6 / 227.2 ps            359.5 / 225.5 ps
Skew, core tree, SS / FF              21.6 / 17.0 ps              25.5 / 16.4 ps
Offset ``cand``, SS / FF              +59.6 / +33.5 ps            +58.6 / +35.2 ps
Offset ``timer_read``, SS / FF        −59.9 / −33.0 ps            −53.4 / −32.5 ps
Offset ``state_read``, SS / FF        −62.7 / −36.2 ps            −62.8 / −36.8 ps
Gated macro clock pin slew, SS / FF   55.5 / 40.3 ps              55.6 / 40.3 ps
Hold cells, share of cell area        3.68%                       3.69%
SLVT share of cells                   24.07%                      23.86%
Cells synthesized, placed             85,999, 104,373             85,868, 102,774
Utilization, final                    69.5%                       68.9%
Wire length                           790,336 um                  771,717 um
Power in the window, TT               102.08 mW                   104.22 mW
Static drop, VDD / VSS                0.73% / 0.69%               0.73% / 0.69%
Mean clock arrival, core_clk, SS      277.6 ps                    269.4 ps
Views against the block, func / shift 0.56 / 0.87 ps              0.36 / 0.83 ps
===================================== =========================== ===========================

Power by group in the window, from sign-off's per-instance report: the four QP-state memories rose from 20.30 to 21.61 mW, the skid buffers of port 0 by 0.61 mW and of port 1 by 0.58 mW less, and the CCTs by 0.01 mW in sum. The other memories are unchanged, and the clock tree and logic add about 0.8 mW. The state memories' clock pins run only on an access, so they were accessed more often. The likely cause is drains: with the halves in turn, a half has a free slot every other cycle, and a pending record drains in it on its own, where in release 2.1 it more often waited and merged into a later grant's state read. The drains were not counted.

Checks
------

The bound monitor in the project's own build of the bench (``make bench-relations``) passed all 36 runs: the twelve of the run list and twelve at each of two more clock relations. The worst counts against 765 were 308 in ``full_load``, 78 in ``withhold`` and 78 in ``saturate`` at P9's relation, where release 2.1 left QP 0x022 ungranted for 1,227 cycles. ``full_load`` made 1,000 grants in 1,000 cycles with all 512 QPs ready, and ``withhold`` held the even half withheld in all 1,500 picks of its window while the odd half was granted. The other half never took more than three grants in a row.

The pick's unit sweep (``make pick-sweep``) passed 662 cases in 15 s, with a worst count of 638 (256 QPs ready in a bank, both halves). Its longest waits under sustained withholds reached 3,876 cycles, which the bound allows, since it counts only picks in which the QP's half offers candidates.

Bad cases, each failing as it must:

=============================== =================================================== ===================================================
Case                            Released pick                                       Pointers held at a hidden QP
=============================== =================================================== ===================================================
Pointer model (2 × 2)           no bound with the fixed withhold alone              fails under free withholds
``make pick-sweep-bad``         227 of 662 cases, 28 on the count (up to 2,200)     232 of 662 cases, 28 on the count (up to 3,100)
``saturate`` at P9's relation   fails, four grants in a row to the other half       not run
``saturate``, ``full_load``     fails, four grants in a row to the other half       ``full_load`` fails, four in a row
``withhold``                    fails, four grants in a row to the other half       fails, QP 0x0e7 passes 766 grants
=============================== =================================================== ===================================================

With the monitor's stop at the first error lifted by hand, the released pick also passed the count in ``saturate`` at P9's relation: QP 0x022 reached 766 grants in cycle 40,972, and the worst count of that run was 828.

The 2.2 run
-----------

``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of 88bf1b7 with an empty build folder ran its 24 steps in 4,517 s, and all passed. Its DEF equals that of the first run of the flow, byte for byte. From the log:

.. code-block:: text

   step bench-relations passed in 50 s
   step bench-relations-bad passed in 9 s
   step pick-sweep passed in 22 s
   step pick-sweep-bad passed in 17 s
   step bench-bad passed in 257 s
   step gds passed in 291 s
   PASS  bench        17 of 17 items passed, 137 s
           note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 213 s
   PASS  mutants      2 of 2 items passed, 1232 s
   PASS  slack        36 of 36 items passed, 572 s
   PASS  power        4 of 4 items passed, 1285 s
   PASS  ir           2 of 2 items passed, 1452 s
   SIGNOFF PASS bawku_tg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   step signoff-run passed in 2228 s
   steps: 24 passed, 0 failed and listed as open, 0 failed

Coverage is 99.858% of lines (1,407 of 1,409) and 99.19% of branches (490 of 494), against 99.857% and 99.189% in release 2.1. Mutants: 28 of 30 caught, all of control, and the two survivors are of the same two kinds as in release 2.1 (a timer memory's write clock gate not held open in reset, and a CCT clock gate's test enable inverted), which change no output (README). The workload run now takes 24,061 cycles with 11,005 descriptors, against 23,133 and 10,222, because its QPs are granted in another order. The power window still holds one descriptor a cycle: 3,750 in cycles 9,380 to 13,129, counted in the east port trace of the workload run in the bench's own build. Over the whole run the block draws 82.10 mW (81.10 mW in release 2.1).

``signoff run signoff/bawku_tg.toml --release`` on that build gave SIGNOFF PASS, 29 passed (the record of runs/signoff.csv among them) and 5 not applicable, in 2,065 s.

Not checked
-----------

The pointer model proves the bound at up to six QPs in a half, and the design's 128 is beyond the prover. The unit sweep checks the full size, but only the cases that it drives. The released pick's failure in the unit sweep and in the bench is shown on the pick alone, through its patch, and no layout of it was timed.
