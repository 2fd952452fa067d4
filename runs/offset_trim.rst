Offset trim in the ECO stage
============================

The tree step tunes each offset chain to within 6 ps of its target on placement parasitics. On the routed and extracted layout of the sixth run (First whole sign-off run, section Sixth run), every group lay off its plan in the same direction, with each offset larger than planned. The read chains, which hang on the clock mux's net, arrived 8 to 21 ps early at SS, and the ``cand`` chains 2 to 9 ps late. ``state_read`` was 14.5 ps off at SS and 13.1 ps at FF, within the specification's 15 ps by 0.5 ps.

The ECO stage now trims the chains before its repair rounds (``flow/eco_offsets.tcl``). It finds each chain from its group's clock pins, times every single change of size or threshold of each chain buffer at both corners on the extracted parasitics, combines them one cell a buffer, and takes the combination nearest the plan at both corners. The changed nets are routed again and extracted, and the chains are measured again, for up to three passes. A chain's move at SS is bounded so that the setup slack of the paths its sinks launch or capture stays at the repair rounds' margin of 5 ps or above, or where it stood if that was less. No chain's slew may pass the worst clock-pin slew of the tree.

How it was run
--------------

The flow was that of commit a2e247e with the trim added: the new script, its source line in ``flow/eco.tcl`` and its entry in the ECO stage's inputs, none of it committed at the time. Other uncommitted changes in the working tree were not part of the run. The layout was a copy of the sixth run's build folder in build/offs_h3, and ``make eco final`` on 3 threads ran the ECO and final stages again, since the inputs of the earlier stages were unchanged. ``make check-clocks`` and ``make check-cells`` then ran on the result. The whole sign-off run was not made, because its configuration names the sixth run's build folder, so the slacks below are the flow's own extraction and not sign-off's.

Results
-------

Offsets from the skew table of ``make check-clocks`` (functional mode, late arrivals):

============== ======== ========= ========= ======== ========= =========
Group          Plan SS  Before SS After SS  Plan FF  Before FF After FF
============== ======== ========= ========= ======== ========= =========
``cand``       +60.0 ps +65.4 ps  +58.4 ps  +33.0 ps +39.6 ps  +34.5 ps
``timer_read`` −60.0 ps −68.6 ps  −56.1 ps  −33.0 ps −40.7 ps  −34.8 ps
``state_read`` −60.0 ps −74.5 ps  −62.7 ps  −33.0 ps −46.1 ps  −39.2 ps
============== ======== ========= ========= ======== ========= =========

Each chain's error from its plan, SS/FF, in the trim's own measurement on the extracted layout before the repair rounds:

================================ ============= ============= =======================================
Chain                            Before (ps)   After (ps)    Cells changed
================================ ============= ============= =======================================
bank 0 ``cand``                  +2.3 / +3.5   −0.3 / −0.0   first buffer BUFx3, second LVT
bank 1 ``cand``                  +8.5 / +9.8   −2.9 / +2.9   first buffer BUFx6f
bank 0 timer read clock          +4.0 / +1.1   +4.0 / +1.1   none, no combination came nearer
bank 1 timer read clock          −21.1 / −16.5 +3.9 / −4.7   three, BUFx16f last
bank 0 QP-state even read clock  −8.5 / −8.9   −5.8 / −6.0   two, held by setup (5.4 ps left)
bank 1 QP-state even read clock  −17.5 / −16.3 +0.1 / −6.1   three, held by setup (5.8 ps left)
bank 0 QP-state odd read clock   −16.1 / −12.8 +3.3 / −3.1   two
bank 1 QP-state odd read clock   −15.4 / −14.7 −7.7 / −9.7   two, held by setup (4.9 ps left)
================================ ============= ============= =======================================

=============================================== ================== ==================
Figure                                          Before             After
=============================================== ================== ==================
Setup, worst, ECO report                        +8.4 ps            +5.2 ps
Setup, total negative                           0                  0
Hold, worst, ECO report                         +11.0 ps           +11.0 ps
Worst slew, ECO report                          263.9 ps           263.9 ps
Core tree insertion delay, SS / FF              352.3 / 222.6 ps   343.9 / 215.7 ps
Skew over nominal registers, SS / FF            21.3 / 15.9 ps     21.9 / 16.0 ps
Nominal latency, SS / FF                        282.9 / 179.3 ps   282.9 / 179.3 ps
Worst clock-pin slew at SS                      48.1 ps            48.1 ps
East port registers, largest arrival change     -                  0.03 ps
ECO stage, functional session, 3 threads        19.5 to 22.1 s     74 s
=============================================== ================== ==================

The worst setup paths are now those from a QP-state memory's read data to its own write data (``g_bank[1].u_bank.u_state.u_ram_odd.u_macro/wdata_in[46]`` at +5.2 ps), launched by the trimmed read clocks. ``make check-clocks`` passed in both modes at both corners, and ``make check-cells`` passed. The arrivals of the 260 registers on the east ports' paths were compared by a one-off session for each corner on the final DEF and SPEF, which is not part of the project. The stage times come from running the ECO stage's functional session alone on the same routed database, with and without the trim, which adds about 55 s.

Misses and limits
-----------------

* ``state_read`` lands 6.2 ps early at FF, just outside the 6 ps aimed at. Every cell change moves a read chain by about half as much at FF as at SS, while the routed chains were nearly as far off at FF as at SS, so the two corners cannot both be centred. Three of its four chains are further held by the setup bound.
* A first try without the setup bound brought ``state_read`` to −57.1 / −36.4 ps, but the repair rounds left setup at −3.0 ps on the same memory-to-memory paths, so the bound stays.
* A first try that also resized first buffers on the clock mux's net moved the nominal latency by up to 8 ps between passes, as that net was routed again. Those buffers now change only their threshold. The trim adds and removes no buffers and moves no chain's source, so a chain on that net cannot be made earlier than the tree step left it. A layout on which the read clocks route late would keep that error.
* The check judges each group's mean. Single chains stay up to 7.7 ps off at SS and 9.7 ps at FF (bank 1 QP-state odd).
* The whole sign-off run was not made on this layout.
