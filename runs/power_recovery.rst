Power recovery: macro clock gates
=================================

Release 2.0 gates the clocks of the SRAM macros, whose clock pins ran on every cycle in release 1.2 whether the macro was accessed or not. Sign-off's power check on the release 1.2 layout put 80.7 mW of the block's 129.2 mW over the whole workload run into the macros' clock pins, because the kit's views charge 1.345 pJ on each edge of each clock pin with no condition on the enables. The change folds the 1.2 function into the sources and lays out a new base with the outline, pin plan and supply of release 1.2 (Bawku-TG specification, Macro clock gates). Three layouts decided the method; the third is the one that the release builds.

Method
------

Each clock pin that can idle gets its own ``ICGx8DC`` inside the memory wrapper, enabled by the macro's own enable for that pin or the core reset, with ``scan_en`` on its test enable. An RTL assertion on every gated pin checks that the clock runs on every access and, outside reset and shift, on no other cycle. The tree step places each gate at its macro (the mouth of the pin channel, or beside the CCT's pin edge), holds it there, and hangs the gate's clock input on its own chain, tuned so that the macro pin after the gate reaches the nominal latency.

Power is judged by sign-off in the sustained phase of the locked workload run, 7,504 to 10,504 ns (cycles 9,380 to 13,130), in which the two ports together take exactly one descriptor a cycle. The window holds on the final netlist: sign-off's activity of the window on the third layout has ``east0_valid`` high for 0.468267 of it and ``east1_valid`` for 0.531733, which is 1,756 and 1,994 of its 3,750 cycles, 3,750 descriptors in all, as on the release 1.2 layout (46.8% and 53.2%). Release 1.2 draws 133.65 mW there, and the goal is 80% of that, 106.9 mW.

Trial runs
----------

First layout. Every pin but the timers' read clocks was gated, 22 gates of ``ICGx6p67DC``. The tree came out 16 ps later at the tree step than in the 1.1 run (306.8 against 290.8 ps), and about 22 ps later at the registers' mean arrival in sign-off: the clock mux's own net (an ``AO22x2``) drove the root buffer and nine chains, against four, because the chains of far macros with a target at the nominal latency had taken the earliest net to make up the gates' delay.

.. code-block:: text

   clock tree: nominal latency 306.8 ps, largest 369.1 ps
   PASS core_clk insertion delay 376.9 ps, limit 380 ps, at g_bank[0].u_bank.u_pick.cand_first_valid$_SDFF_PP0_/CLK
   SS g_bank[0].u_bank.u_template.u_ram.u_macro/clk    60.8

Sign-off passed every check on it but the record (setup +2.3 ps, hold +14.7 ps, 95.30 mW in the window), and the QP-state loop stood at +8.3 ps. But insertion stood 3 ps inside its limit, every port's clock arrival had moved by about 22 ps, and the bank 0 template's clock pin, at the closed end of a 44 um pin channel, had a slew of 60.8 ps at SS, over the clock-pin limit of 60 ps.

Second layout. ``ICGx8DC`` in place of ``ICGx6p67DC``, and chains with a target at or after the nominal latency are kept off the clock mux's net. The tree came back to 290.6 ps and its largest sink to 348.5 ps at the tree step. But the bank 0 QP-state read chains, which start at the mux's net 150 um from their macros, could not reach their offset through the gate's 35 ps (243.9 and 252.9 ps against 230.6 ps), and the loop fell short in the flow's timer:

.. code-block:: text

   eco: offsets pass 2, nominal 293.3/183.9 ps, cand +65.2/+41.5, timer_read -56.1/-32.5, state_read -54.8/-36.9
   g_bank[0].u_bank.u_state.u_ram_odd.u_macro/wdata_in[48] (fakeregfile_128x64)  985.8  990.3   -4.5 (VIOLATED)

Third layout. The QP-state read clocks stay free-running, as the timers' do, and the other 18 pins are gated. The loop and the offsets are back on plan, and the tree's latency lies between the first two layouts'. The free-running read clocks cost 7.2 mW in the window: the QP-state memories' internal power is 19.78 mW here against 12.60 mW with their read clocks gated in the first layout. This is the layout of the release.

.. code-block:: text

   clock tree: nominal latency 302.9 ps, largest 364.1 ps
   eco: offsets pass 2, nominal 307.0/191.8 ps, cand +59.6/+33.5, timer_read -59.9/-33.0, state_read -62.7/-36.2
   PASS gated macro clock pins: 18, slew at most 55.5 ps, limit 60 ps, at g_bank[0].u_bank.u_template.u_ram.u_macro/clk

Power by group
--------------

Power in mW from sign-off's per-instance table at TT (``scripts/power_groups.py``), on the release 1.2 layout and on the third layout, in the window and over the whole run. A memory's internal power is its clock pins' energy and a small share of its other pins'. The specification's figure for the macros (1.6 mW a two-clock macro, 1.2 mW a single-port one) is added by sign-off to every layout alike.

================================= ============ ============ ============ ============
Group                               1.2 window   2.0 window    1.2 whole    2.0 whole
================================= ============ ============ ============ ============
timer memories, internal                 13.49        10.13        13.46         8.32
QP-state memories, internal              26.97        19.78        26.93        16.08
template memories, internal               6.79         3.42         6.75         1.60
CCT memories, internal                    6.74         3.37         6.73         1.58
skid buffers, internal                   26.98        13.53        26.93         6.05
macro leakage                             1.80         1.80         1.80         1.80
macro figure of the specification        20.80        20.80        20.80        20.80
registers                                15.23        15.35        14.18        14.26
register clock gates                      0.14         0.12         0.12         0.11
macro clock gates                         0.00         0.22         0.00         0.11
clock tree buffers and muxes              9.36         8.14         8.95         7.81
other standard cells                      5.00         5.04         2.18         2.22
standard-cell leakage                     0.36         0.38         0.35         0.37
total                                   133.65       102.07       129.19        81.11
================================= ============ ============ ============ ============

Over the whole run the block falls from 129.19 to 81.11 mW, and in the window from 133.65 to 102.07 mW (76.4%), 4.8 mW under the goal. The memories' clock pins save 30.7 mW in the window, and 47.2 mW over the whole run, whose idle stretches they now sleep through. The gates themselves take 0.22 mW in the window, and the tree's buffers 1.2 mW less than in release 1.2, since every macro pin had a chain of its own there too. The release 1.2 figures come from sign-off power runs on its layout (``signoff/bawku_tg.toml`` and ``signoff/bawku_tg_whole_run.toml`` with ``-D build`` on a copy of its build and ``-D design`` on its patched sources, ``--only power``), which reproduce the 133.65 mW of the window and the 129.19 mW of its 1.2 run.

Gates left open
---------------

=================== ======= ====================================================================
Pins                Count   Reason
=================== ======= ====================================================================
Timer read clocks   2       The scan reads a word on every cycle outside the reset sweep
QP-state read       4       They carry the ``state_read`` offset into the QP-state loop; gated,
clocks                      the bank 0 chains missed their offset and the loop fell to −4.5 ps
                            (second layout). Cost 7.2 mW in the window
=================== ======= ====================================================================

Targets
-------

Every target of release 1.2 holds on the new layout. Figures of release 1.2 are from its 1.2 run at ``bawku_tg_eco``, and those of release 2.0 from the 2.0 run, whose layout is the third layout byte for byte and whose sign-off figures equal that layout's own sign-off run.

==================================== ==================== =================================== ===================================
Target                               Specification        Release 1.2                         Release 2.0
==================================== ==================== =================================== ===================================
Sign-off, func and shift             SIGNOFF PASS         PASS                                PASS (28 passed, 6 not applicable)
Setup, func, SS / TT / FF            0 ps or better       +5.0 / +98.0 / +138.4 ps            +21.1 / +107.3 / +145.5 ps
Hold, func, SS / TT / FF             0 ps or better       +44.2 / +21.4 / +10.6 ps            +47.3 / +25.1 / +12.3 ps
Setup, shift, SS / TT / FF           0 ps or better       +723.5 / +751.6 / +762.8 ps         +699.8 / +733.2 / +749.9 ps
Hold, shift, SS / TT / FF            0 ps or better       +59.4 / +34.4 / +17.9 ps            +54.6 / +40.7 / +16.8 ps
Insertion delay, SS / FF             at most 380 ps       355.4 / 222.3 ps                    369.6 / 227.2 ps
Skew without offset, SS / FF         at most 60 ps        22.6 / 18.8 ps                      21.6 / 17.0 ps
Offsets cand, SS / FF                +60 / +33 ± 15 ps    +60.0 / +33.8 ps                    +59.6 / +33.5 ps
Offsets timer_read, SS / FF          −60 / −33 ± 15 ps    −53.8 / −34.1 ps                    −59.9 / −33.0 ps
Offsets state_read, SS / FF          −60 / −33 ± 15 ps    −58.3 / −36.4 ps                    −62.7 / −36.2 ps
Gated macro clock pin slew, SS / FF  at most 60 ps        no gates                            55.5 / 40.3 ps
Hold buffers                         under 7% of area     3.45%                               3.68% (8,132 cells)
SLVT share                           at most 28%          22.61%                              24.07%
Static IR drop, VDD / VSS            2% per rail          0.915% / 0.922%                     0.73% / 0.69%
Die area                             at most 26,000 um²   25,986 um²                          25,986 um² (same outline)
Grants per 1,000 cycles              1,000                1,000                               1,000
Coverage, lines / branches           90%                  99.7% / 99.0%                       99.7% / 99.0%
Mutants, all / control               85% / 70%            30 of 30 / 20 of 20                 28 of 30 / 100%
Power in the window                  at most 106.9 mW     133.65 mW                           102.07 mW
Power over the whole run             none                 129.2 mW                            81.1 mW
==================================== ==================== =================================== ===================================

The own checks passed on the third layout: floorplan and pin plan, pin table, bump sources, clocks and skew table with their bad case, cells, scan shift through all 16 chains, equivalence with the RTL and with the synthesis (and its bad case), the hand-off views' check with both bad cases, and the bench's three bad cases.

Worst paths
-----------

The worst setup paths at SS in sign-off are the QP-state loop of bank 0's odd half (+21.1 ps, memory read data to its write data), the P1 paths into bank 0's ``cand`` registers (+24.2 to +25.7 ps), and the loop of bank 1's odd half (+26.6 ps). The gates' enables have 88.2 ps of setup slack at SS at the worst (the bank 0 template's) and 99.9 ps of hold slack at FF (a port 1 skid write gate), read on the routed layout's SPEF with the flow's own timer. Hold is worst at FF in the functional mode (+12.3 ps). In release 1.2 the loop was the worst path at +5.0 ps.

Views
-----

The rebuilt tree moves every port's timing arc. The mean clock arrival at the registers is later by 13.9 ps for core_clk at SS (4.9 ps at FF) and 18.1 ps for ring_clk at SS (12.1 ps at FF), and the integration constraints now carry release 2.0's arrivals. Every port's figures under the integration constraints were compared with release 1.2's (``make view-changes``, doc/integration_changes.rst by port group, and every port in the hand-off folder's ``view_changes.txt``). Within a group the change ranges from a few ps to about 90 ps (the ``scan_in`` setup slack and the ring outputs' clock to output at SS), because the block's port logic was placed anew. Every port still meets its budget in sign-off, and the view check passes against the 2.0 block within 0.56 ps in functional mode and 0.87 ps in shift.

What failed or went unchecked
-----------------------------

* The first layout's template clock pin at 60.8 ps of slew at SS, and the second layout's loop at −4.5 ps, as above.
* Sign-off's mutant runs simulate a netlist without the RTL's assertions. One mutant of the new logic survives there: the timer memory's write gate not held open in reset, which only the first cycle of a reset shows, since the reset sweep then enables the write. The RTL assertion ``write_clock_gated`` fails on that copy in the bench (``make bench-bad``).
* The gates' enable slack was read with the flow's timer on the final layout, not in a sign-off report of its own; sign-off's slack check covers every enable among its endpoints.
* The macro power, the saving and the supply current rest on the kit's typical-only macro views and their per-edge clock energy, and are estimates.
* The views were not re-aimed at release 1.2's latency; the integration notes list the change instead.
* Global routing of the third layout exceeds the router's adjusted capacity (75%) on 2,093 gcell edges, all with free tracks, against 524 in the first layout and 139 to 437 in earlier releases. Detailed routing ended with no violation, and the cause of the rise was not traced.

Release
-------

The 2.0 run of ``make signoff SIGNOFF_RECORD=--record``, on a clean checkout of commit 6826b57 with an empty build folder, passed its 18 steps in 2,987 s and rebuilt the third layout byte for byte (the same DEF). Sign-off gave SIGNOFF PASS at ``bawku_tg`` (28 passed; frozen, antenna, rebuilt, levels, faults and record not applicable), in 1,646 s:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1084 s
   SIGNOFF PASS bawku_tg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   step power-whole-run passed in 512 s
   steps: 18 passed, 0 failed and listed as open, 0 failed

Release 2.0 is commit ac52987 (tag v2.0), which records these figures on top of 6826b57 with no change to any input of the build. ``signoff run signoff/bawku_tg.toml --release`` on the 2.0 run's build gave SIGNOFF PASS, with the record of runs/signoff.csv, in 1,413 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 953 s
           note: survivor 19 (all): rtl/sram_2clk_64x64.sv:40: g_bank[0].u_bank.u_state.u_ram_even.gate_open stuck at 0 in 'write_enable || gate_open', in the logic of g_bank[1].u_bank.u_timer.u_ram.u_write_gate.enable
           note: survivor 20 (all): rtl/macro_clock_gate.sv:11: g_bank[0].u_bank.u_state.g_entry[0].u_becn_qp_gate.test_enable inverted at pin SE of g_port[0].u_congestion.u_cct_ram.u_gate.u_icg
   SIGNOFF PASS bawku_tg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both survivors of the release run's draw are clock gate mutants that only the RTL assertions see, since sign-off's mutant runs simulate a netlist without them: the first is the bench's bad case ``timer_gate_shut_in_reset``, and the second holds a CCT gate open on every idle cycle. A copy of the sources with every macro gate's test enable inverted, run by hand with ``signoff run signoff/bawku_tg.toml -D design=... --only bench``, failed all 12 runs on the gate assertions, the first at ``u_skid_low.g_read_gate.read_clock_gated``; the copy with the CCT gate's alone inverted was not run. The 2.0 run's own draw left the first and the core clock mux's scan clock input stuck at 0, which no functional run can see.

``.ci/run`` passed all 23 steps of ``make ci`` in 1,665 s on a clean clone of ac52987, the release commit, with an empty home folder.
