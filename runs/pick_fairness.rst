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

One run of the flow built the layout from the changed sources (``make gds``, 5 min 40 s on eight threads), with no setting changed, and sign-off's slack, electrical and clock checks passed on it at the first try. Synthesis gave 85,882 cells (2.1: 85,999). The worst setup path stays in the QP-state loop of bank 0's odd half.

FIGURES_TABLE

Checks
------

CHECKS_TEXT

Not checked
-----------

The pointer model proves the bound at up to six QPs in a half, and the design's 128 is beyond the prover. The unit sweep checks the full size, but only the cases that it drives. The released pick's failure in the unit sweep and in the bench is shown on the pick alone, through its patch, and no layout of it was timed.
