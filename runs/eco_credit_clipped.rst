ECO: credit_clipped
===================

Release 1.2 adds ERRORS bit 5 ``credit_clipped`` and ID version 2 (Bawku-TG specification, Change record) as an ECO on the routed layout of release 1.1. The 1.1 sources stay as they are, and ``make`` still builds the 1.1 layout from them. The change is four patches in ``eco/`` (RTL, model, bench and the design description), which make applies to a copy in the ECO's build folder. The copy is synthesized, and the ECO stage (``flow/eco_patch.tcl``, with ``scripts/eco_cones.py`` for the patch) edits the 1.1 routed database into the ECO layout. Six runs of the stage decided its method; the sixth is the one that the release builds.

The patch
---------

=========================== ==========================================================================================
File                        Change
=========================== ==========================================================================================
``rtl/qp_state.sv``         The G2 carry of the credit add and each pending entry's write and saturation kept as named
                            nets; per half a register of the carry and of "not a ring write", the half's flag at G3;
                            per entry a flag at the end of t + 3; the bank's ``credit_clipped`` output
``rtl/bank.sv``             ``credit_clipped`` passed up
``rtl/bawku_tg.sv``         The banks' flags ORed into the register decoder
``rtl/config_decode.sv``    ERRORS bit 5, sticky and write-1-to-clear, set winning over a clear; read back in bit 5;
                            the assertion ``clip_wins_clear``
``rtl/ring_node.sv``        ID bits 15:8 read 2
model, bench, design.json   The model's bit 5 and ID version; the bench's ``clip`` test, run with ``stall`` as
                            ``+test=stall+clip``, since the design check allows 12 runs
=========================== ==========================================================================================

The bench's ``clip`` test passed on the patched copy, with coverage of 99.7% of lines and 99.0% of branches and 30 of 30 mutants caught (20 of 20 in control logic). Its sweep of a record across a clearing write reaches the cycle in which a clip meets the clear, but accepts either value there, so a copy in which the clear wins first passed it. The RTL assertion ``clip_wins_clear`` now checks that case in every run, and that copy fails the bench on it in the run ``test=stall+clip`` (``make eco-bench-bad``, in CI).

The stage
---------

The stage compares the routed 1.1 netlist and its synthesis with the synthesis of the patched copy. Every net gets a signature from 2,048 random patterns at the registers, macro outputs and ports, which pair by name, biased by bus in 64 groups. An endpoint (a register or macro input, a clock gate enable, an output port) is unchanged where its new cone has the gates of the old synthesis, changed where the signatures differ, and otherwise proved one way or the other with z3. Of 14,403 endpoints, 3,871 had the old gates, 10,502 were proved (10,500 equal) and 32 changed: the 29 new registers, ``command_read_data[5]`` and ``frame[8]``, ``frame[9]``.

Each changed endpoint's new cone is copied into the database back to nets that the layout already has with the same function: registers, macro outputs and ports, nets that the patched RTL keeps by name, and other nets with 30 ps of setup slack or more that take no other new load. Every reused net is proved equal to its new net, and a refuted pick is replaced by one that a proof finds. The old cones' gates left without loads are removed. New cells go to the mean place of their placed neighbours and are legalized with every start cell locked. Each new register takes the clock leaf of the nearest flop that shares its clock net in the new netlist, never one with a scheduled offset, and is stitched into the chain after the nearest core flop without an offset. The changed nets are routed again, and timing is repaired with every start cell held as it is, so repair can only size new cells and insert buffers.

.. code-block:: text

   endpoints: 14403 in the new netlist; 3871 with the old synthesis's gates, 10502 with equal signatures proved (10500 equal), 32 changed
   cells copied: 178
   nets tapped: 212, each proved equal to its new net; 26 taps refuted by proof in 5 tries; 46 nets found by proof among 1432 tried
   cells removed: 14
   eco patch: 207 cells added, 14 removed, 545 nets routed again
   eco patch: setup -83.1 ps, hold 7.9 ps before repair
   eco patch: setup 0.4 ps, hold 10.6 ps after repair

The repair added 73 buffers and 2 hold buffers and resized 5 new cells. With them the ECO adds 282 cells, 29 of them registers, and removes 14. Three entries' saturation has no single net in the 1.1 layout, so their flags are copied from the sum's operands (12 to 56 cells each), and they are the ECO's slowest paths.

Trial runs
----------

First run. The half's flag was the carry of its own copy of the add, taken in G2. The copy reached back to the loop's operands: 1,063 cells, 460 for each bank's merge flag, whose carry logic had no reusable net. Setup fell to −151 ps on the merge flags, and the QP-state loop itself to −23 ps (``g3_credit_small``) and −20 ps (``wdata_in``), from loads on the pending-credit nets.

Second run. The patched RTL kept the G2 carry and each entry's saturation as named nets, registered the carry as it is and qualified it at G3, and gave each entry its own flag. The copy fell to 284 cells, but setup was −117 ps and hold −6.3 ps. Two new registers had taken the clock leaf of a clock gate's input, 95 ps before the nominal latency, and every new register had taken the same core reset net, whose INVx1 then drove 22 fF and slowed the pick logic by 55 ps.

Third run. Reused nets needed 60 ps of slack, so that no copy would load a near-critical net. The copy grew to 822 cells (247 for one merge flag), since the saturation logic of three entries was then copied from its operands. The threshold went back to 30 ps.

Fourth run. Siblings are flops only, a reused net is picked near each endpoint, and a gate's net takes one new load at most. The copy was 208 cells, and setup −72 ps on the three merge flags without a saturation net and −22 ps on sum paths of bank 1, whose adders fed their copies.

Fifth run. Timing repair after routing, with the start cells marked untouchable, brought setup to +4.0 ps, but sign-off's frozen check found one start cell moved by 0.054 um: repair legalizes its buffers, and the start cells were locked only after it.

Sixth run. The start cells are locked before repair too. Setup ends at +0.4 ps in the flow's timer, on ``merge_clip_seen[0]`` of bank 1, a new endpoint, and the loop is as before. Its sign-off run passed every check but the record of runs/signoff.csv, which only the release run writes (+5.0 ps setup and +10.6 ps hold, 282 cells added, 14 removed, none moved). The release builds this method.

Loop slack
----------

The QP-state loop's worst endpoints are the state memories' write data, from their own read data. In sign-off the loop's worst setup slack at SS is +4.9 ps on the 1.1 layout and +5.0 ps on the ECO layout, on the same path (bank 0's even memory, read data bit 41 to write data bit 40). In the flow's timer, on each layout's extraction with both corners loaded:

====================== ================ ================
Figure                 1.1 layout       ECO layout
====================== ================ ================
Setup, worst wdata_in  +4.0 ps          +4.0 ps
Hold, worst wdata_in   +28.0 ps         +27.9 ps
====================== ================ ================

The loop keeps its gates. Each half's carry gains one load, the D pin of the register that takes it, placed next to its driver. The flags' own endpoints are slower: ``merge_clip_seen[0]`` of bank 1 has +0.4 ps in the flow's timer, and none of them is among sign-off's worst paths.

Release 1.2 against release 1.1
-------------------------------

The release run (Release 1.2 below) rebuilt the 1.1 layout byte for byte and the ECO layout byte for byte that of the sixth run. Sign-off figures are from that run at ``bawku_tg`` and ``bawku_tg_eco``, the clock and cell figures from the project's checks on each layout.

====================================== ========================== ==========================
Target                                 Release 1.1 layout         Release 1.2 ECO layout
====================================== ========================== ==========================
Sign-off verdict, func and shift       SIGNOFF PASS               SIGNOFF PASS
Setup func SS / TT / FF                +4.9 / +98.1 / +137.9 ps   +5.0 / +98.0 / +138.4 ps
Hold func SS / TT / FF                 +43.9 / +21.3 / +10.6 ps   +44.2 / +21.4 / +10.6 ps
Setup shift SS / TT / FF               +723.6 / +751.6 / +762.8   +723.5 / +751.6 / +762.8
Hold shift SS / TT / FF                +59.4 / +40.4 / +25.1 ps   +59.4 / +34.4 / +17.9 ps
TNS, every mode and corner             0                          0
Insertion, core tree, SS / FF          355.2 / 222.2 ps           355.4 / 222.3 ps
Skew without offset, SS / FF           22.5 / 18.8 ps             22.6 / 18.8 ps
Ring tree skew, SS / FF                2.4 / 3.1 ps               2.4 / 3.1 ps
``cand`` offset, SS / FF               +60.1 / +33.8 ps           +60.0 / +33.8 ps
``timer_read`` offset, SS / FF         −53.8 / −34.0 ps           −53.8 / −34.1 ps
``state_read`` offset, SS / FF         −58.2 / −36.3 ps           −58.3 / −36.4 ps
Hold cells                             3.46%, 7,413 cells         3.45%, 7,415 cells
SLVT share                             22.53%                     22.61%
IR drop, VDD / VSS                     0.915% / 0.922%            0.915% / 0.922%
Power                                  129.1 mW                   129.2 mW
Router violations, judged DRC          0 / 0                      0 / 0
Cells placed                           102,594                    102,862
Scan flops in 16 chains                12,028                     12,057
Coverage, lines / branches             99.7% / 99.0%              99.7% / 99.0%
Mutants, all / control                 30 of 30 / 20 of 20        30 of 30 / 20 of 20
Cells added / removed / moved          none                       282 / 14 / 0 (goals 300, 30, 0)
Nets routed again                      none                       845
====================================== ========================== ==========================

Only the shift hold margin moved by more than 2 ps. At TT and FF the worst shift hold path is now ``g_entry[4].sum[2]`` of bank 1 into the scan input of the new ``merge_clip_seen[1]``, which the ECO stitched right after it. The sum register sits behind its entry's clock gate, open in shift, whose leaf is 28 ps earlier than the plain core-clock leaf of the new register, so the hop leaves 17.9 ps at FF (sign-off) where the 1.1 layout's worst hop left 25.1 ps. The limit is 0 ps. The stage times and repairs the functional mode only, so a shift hold miss on a new hop would stand until sign-off; none did.

Release 1.2
-----------

The release run is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit 78a7c4e with an empty build folder, at 8 threads. All 26 steps passed in 4,691 s:

.. code-block:: text

   step signoff-run passed in 1604 s
   SIGNOFF PASS bawku_tg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   frozen list: signoff/bawku_tg_eco.frozen.toml matches the ECO layout
   step eco-signoff-run passed in 1656 s
   SIGNOFF PASS bawku_tg_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN PASS 16 chains, 1860 shifts
   XCHECK PASS
   step eco-equivalence passed in 37 s
   step eco-equivalence-synth passed in 7 s
   step eco-equivalence-bad-eco passed in 7 s
   pin table: doc/integration_pins.rst matches the layout
   view check: all passed, limit 5 ps
   steps: 26 passed, 0 failed and listed as open, 0 failed

Its 1.1 layout's DEF is byte for byte that of release 1.1, and its ECO layout's DEF that of the sixth run, so the sign-off figures of the sixth run and of the release run agree (they differ only in the bench's simulation time). The view check's largest difference is 0.49 ps in functional mode and 0.88 ps in shift. ``signoff run signoff/bawku_tg_eco.toml --release`` on the release run's build gave SIGNOFF PASS, 30 passed (the record among them) and 4 not applicable, in 1,573 s. The CI command (``.ci/run``) passed all 23 steps in 1,784 s on a clean clone of 78a7c4e. The bench's bad case (``make eco-bench-bad``) was added to CI after that run; on a clean clone of the release commit 75f3ffa, ``bench``, ``eco-bench`` and ``eco-bench-bad`` passed in 138 s, and ``.ci/run`` on a clean clone of e9f48aa (the release commit with the run's repair counts) passed all 24 steps in 1,706 s.

Not checked or not aimed at: the stage's patch rests on random signatures and proofs of each changed endpoint and reused net, and only the equivalence checks prove the result; the RTL-reference equivalence check gives no verdict on the bad ECO netlist within its budget; the stage repairs the functional mode only; the ECO's incremental global route reports no overflow figure; the bench's windows where bit 5 may take either value are listed in the patched bench.
