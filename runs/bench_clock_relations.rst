Testbench at any clock relation
===============================

Release 2.1 changes the testbench, the reference model and their checks, and nothing that the layout is built from. Its bench must hold at any relation of core_clk and ring_clk within the interface manual's limits, since ring_clk is asynchronous to core_clk, and it must cover the credit_clipped cases and the test-mode clocking that release 2.0 left untested.

Failing run
-----------

The release 2.0 bench, run with a copy of design.json whose core_clk period is 0.75 ns (``signoff run signoff/bawku_tg.toml -D design=... --only design,bench`` on a checkout of v2.0):

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 39 s
           fail run/test=resets: BENCH FAIL: 1 failures, after: ERROR: cycle 37405: read 0x100501 gave
           0x000001004d000000, expected 0x0000000000000000 under mask 0xffffffffffffffff

The read is QP_STATE of QP 0x050 after a core reset trial. The block took the credit record (77) and the BECN (table index 1) that the trial sends after the reset, and the model dropped them. The model counted the core as ready only once the bench's own STATUS poll had seen ready, while the block takes west records from a fixed core cycle after the reset, when its clearing sweep ends. The trial sends its records when its ring write has ended, so at 0.80 ns they arrived before the sweep's end and at 0.75 ns after it. The block was right. The interface manual gave only a bound (STATUS.ready within 300 core cycles), so the bench had no exact cycle to judge by.

Fix
---

The interface manual now gives the exact cycles after a core reset (Resets, West event ports): west records are taken from cycle R + 258, link-credit records from R + ``holdoff``, and a ring command is judged by the core cycle of the ring_clk edge that takes its frame's last byte, with R + 258 to R + 260 free and R + 261 on carried out. It also gives the clock limits (Ports): ring_clk up to 125 MHz and at least 5 core_clk periods, from the 24-cycle response bound and the reset lengths. The model follows these cycles, and in the free cycles it accepts either outcome and then follows the one that the block showed. Trials in the ``resets`` run place records and ring commands at each edge, with the resets placed against both clocks.

The other assumptions of one clock ratio were removed: the clip test's alignment of ring writes ("80 ring cycles are exactly 799 core cycles") is derived from the run's periods, the ring reset trials' offsets are counted in ring periods, and the QP_TIMER, CCTI timer and hold-off checks count core cycles. Each run sets its own clocks (``+core_ns``, ``+ring_ns``, ``+ring_phase_ns``, and ``+scan_clock`` for test mode), since sign-off appends the core period of design.json to every run. The run list now covers core_clk at 0.75 and 0.80 ns, ring_clk at 7.99 and 8.37 ns and six phases of the ring clock's first edge (Bawku-TG specification, Verification). To stay within twelve runs, ``random_start`` and ``even_qp`` share one, and the freed entry holds ``scan_mode``, which runs the block in test mode from scan_clk through both clock muxes, reads ID and STATUS, and checks ten descriptors.

The credit_clipped cases that release 2.0 left open are now run in ``stall+clip``: a record of 65,535 aimed at a grant's slot with credit 1 (65,534 and the bit at g − 2, 65,535 and no bit at g − 1), slot clips at a ring read of QP_STATE, a timer reload, a drain, a CCTI sweep step and a port change, a ring reset alone with bit 5 set, and clips before the last byte and after the response of a clearing ERRORS write. Two bisections of the clip test, which checked little at the pins, were replaced by these trials.

Probes at other relations
-------------------------

The bench was run by hand at 8 relations other than the run list's, each with the 11 functional tests (88 runs: core 0.75 to 0.80 ns, ring 7.99 to 15.9 ns, first ring edges from 0.05 to 7.1 ns). 87 passed. The one that failed is ``saturate`` at core 0.80 ns, ring 12.37 ns and a first ring edge at 0.05 ns:

.. code-block:: text

   ERROR: cycle 40960 qp 0x022: ready since cycle 39884 and not granted within 1024 cycles

A probe of bank 0's pick flops in a scratch copy showed QP 0x022 ready in every cycle but the even half's withheld ones, and the pointer of its group of 16 QPs moving only between 6 and 7. Bank 0's round of grants lasted 44 cycles, four times the withhold period of 11, so the third pick of every visit to the group fell in a withheld cycle of the even half. The odd QP 0x025 took it and set the pointer to 6, and the next visit granted the even QP 0x026 twice from there, so 0x022 below it waited 1,227 cycles against the manual's bound of 1,024. This is a fault of the RTL's round robin, which this release does not change. ``make bench-relations`` runs this relation and one more (core 0.75 ns, ring 10.01 ns, first edge 3.7 ns) with every functional test, 22 runs in about 30 s, in CI and in ``make signoff``. It fails on this run alone, which stands in signoff/pending. During the change, runs at 13 further relations found one fault of the bench (its link partner let owed credit records take every link-credit cycle of a port, at core 0.75 ns and ring 12.37 ns), which was fixed.

Figures
-------

==================================== ========================= ===========================
Figure                               Release 2.0 bench         Release 2.1 bench
==================================== ========================= ===========================
Runs                                 12, all at 0.80 / 7.99 ns 12, at the relations above
Cycles in all runs                   585,786                   571,081
Runs' time, sign-off's figure        39.4 s (2.0 run)          45.8 s (2.1 run)
Core at 0.75 ns                      ``resets`` fails          every run passes
Coverage, lines / branches           99.713% / 98.986%         99.857% / 99.189%
Mutants, all / control               28 of 30 / 20 of 20       28 of 30 / 20 of 20
Bad cases of ``make bench-bad``      3                         22
Runs at other relations              none                      21 of 22 pass
==================================== ========================= ===========================

The 2.1 figures are from the 2.1 run (``make signoff`` on a clean checkout of commit 70f44e3), and ``signoff run --only coverage,mutants`` on commit cbdf92b, with the same bench, gave the same. The mutant survivors are the timer memory's write clock gate not held open in reset and a CCT clock gate's test enable inverted, which change no output (README, Known weaknesses). The 2.0 run's draw had the core clock mux's scan clock input stuck at 0 as its second survivor; the ``scan_mode`` run now fails on that change, as the bad case ``core_mux_scan_clock_tied`` shows.

Sign-off's time for the twelve runs varies with the machine's state by about a fifth: the release 2.0 bench took 35.7 and 41.8 s on the same day, and the 2.1 bench 43 to 48 s in three runs besides the 2.1 run's 45.8 s. Its note above 40 s says that gatesim and mutants get slower. The mutant check took 314 s alone and 874 s beside the rest of the 2.1 run.

What failed or went unchecked
-----------------------------

* The pick's starvation above stays open, with the RTL.
* The runs at 0.75 ns check function only, since the block is timed at 0.8 ns.
* The free cycles after a core reset hide a shift of the ring-side ready edge by up to two core cycles.
* The clip model still accepts either value of bit 5 where the pins can't resolve the order: an ERRORS read or clear against a clip within its frame's window (80 core cycles at the nominal clocks), a QP_STATE write against a record from 133 cycles before its last byte to its answer, a slot clip from t + 5 to t + 133, where newer records can delay an entry's drain, and clips within 80 credits of the ceiling on a stalled port or a QP whose state was written while enabled.
* The clip test's CCTI sweep case relies on the sweep starting at row 0 after a core reset and on drains going ahead of sweep steps, which the manual does not state.
* No bad case covers the two pin checks of a clip against a clearing ERRORS write, nor a QP_STATE write whose entry had already clipped in an earlier merge.
