Pin plan
========

Up to the closure layout the pin placer put the signal pins by wire length anywhere in each edge's region, so their order was whatever the last placement gave (split buses, interleaved ports, clock pins one track from data pins). The pin plan of the specification (Floorplan, Pins) now fixes every signal pin, and ``flow/pins.tcl`` places all 639 of them by it. Two runs judged the plan against the closure layout, each rebuilt from the same synthesized netlist with the flow at 8 threads. Both were taken to the final stage; the second is the one that the release builds.

* Closure layout: the flow of 70f7926 (build/next3 in its own build folder).
* First run: pins by the plan, nothing else changed.
* Second run: the pins as the reviewed plan has them (0.072 um from the M5 straps, so the south groups shift by up to one track), and each clock's input buffer and mux held at its pins.

First run
---------

The pins stood as planned, and placement timed as before (WNS +11.3 ps against +11.2 ps, ideal clocks). The tree step then moved the core clock mux and its input buffer from the pins to the middle of the sinks (116.9, 57.2 um), as it had done on the closure layout (113.4, 61.6 um), which left a 73 um wire without a buffer behind ``core_clk``. The plan puts each clock pin at its tree's root, so the pin no longer stood where the root was.

The tree also came out 30 ps faster. The early read clocks, which hang on the mux's output net, could not follow it down, because their chains are as long as the distance from the mux to the macros:

.. code-block:: text

   clock tree: nominal latency 248.4 ps over 11828 registers, 56 cand registers
   clock tree: g_bank_0_u_bank_u_timer_u_ram_u_macro_rclk       target  211.4 ps, reached  233.7 ps, 4 buffer(s), source _012926_

The bank 0 timer read clock stood 38 ps before the nominal latency after the tree step, against the plan's 60 ps and the tolerance of 15 ps. The ECO stage's trim brought the group to −54.4 ps on the extracted layout, so the first run would have passed, but by the trim alone.

Second run
----------

The fix was at the cause: ``flow/place.tcl`` now places each clock's input buffer at its pin and the clock mux two rows above it, and holds them (FIRM) before the tree is built. The tree then starts at the pin, its trunk is buffered by the tree builder, and the nominal latency returned to where the early chains reach their plan:

.. code-block:: text

   clock tree: nominal latency 276.3 ps over 11828 registers, 56 cand registers
   clock tree: nominal latency 290.8 ps, largest 351.5 ps
   eco: offsets pass 3, nominal 293.1/187.0 ps, cand +60.1/+33.8, timer_read -53.7/-34.1, state_read -58.1/-36.3

Results
-------

Flow figures are the flow's own reports; the sign-off figures of the second run come from ``signoff run --only slack,electrical`` on its layout (both passed). The closure figures are those of the closure run.

================================= ======================== ====================== ========================
Item                              Closure layout           First run              Second run
================================= ======================== ====================== ========================
Setup at placement (ideal clocks) +11.2 ps                 +11.3 ps               +18.1 ps
Core clock mux after the tree     (113.4, 61.6) um         (116.9, 57.2) um       (101.3, 0.8) um, held
Nominal latency, tree step        288.6 ps                 271.4 ps               290.8 ps
Largest insertion, tree step      351.4 ps                 339.3 ps               351.5 ps
Edges over 75% capacity, GRT      277                      437                    331
Overflow, GRT                     0                        0                      0
Setup, flow, GRT / final          +15.5 / +5.4 ps          +11.8 / +5.0 ps        +11.3 / +4.0 ps
Router violations                 0                        0                      0
Offsets SS, ECO stage             +56.2 / −57.3 / −61.8    +59.8 / −54.4 / −60.1  +60.1 / −53.7 / −58.1
Setup func SS / TT / FF, sign-off +7.8 / +97.6 / +135.7    not run                +4.9 / +98.1 / +137.9
Hold func SS / TT / FF, sign-off  +47.2 / +25.4 / +13.6    not run                +43.9 / +21.3 / +10.6
Setup shift SS / TT / FF          +728.4 / +753.7 / +765.0 not run                +723.6 / +751.6 / +762.8
Hold shift SS / TT / FF           +54.9 / +38.8 / +20.7    not run                +59.4 / +40.4 / +25.1
Insertion SS / FF, clock check    353.6 / 228.1 ps         not run                355.2 / 222.2 ps
Skew without offset SS / FF       25.7 / 22.3 ps           not run                22.5 / 18.8 ps
================================= ======================== ====================== ========================

Offsets are ``cand`` / ``timer_read`` / ``state_read`` in ps from the nominal latency, at SS.

Port slack at SS, in ps, from a session of the router on each stage's database with the flow's constraints (placement: ideal clocks and placement parasitics; global route: the built tree, with wires estimated from placement):

========================= ================= ================= ================= =================
Ports                     Closure, place    Second run, place Closure, GRT      Second run, GRT
========================= ================= ================= ================= =================
``east0_stall`` in        +156.0            +153.7            +22.9             +36.9
``east0_desc``, valid out +93.0             +97.8             +55.4             +68.2
``east1_stall`` in        +137.6            +150.2            +46.9             +23.4
``east1_desc``, valid out +71.9             +92.1             +46.7             +50.4
``west0_event`` in        +250.0            +241.5            +140.6            +156.6
``west0_blocks_sent`` out +287.2            +283.9            +250.1            +243.7
``west1_event`` in        +249.0            +235.8            +136.6            +104.0
``west1_blocks_sent`` out +286.9            +280.4            +250.9            +249.6
========================= ================= ================= ================= =================

The floorplan check passes on the second run's placement, with the new pin plan check (639 pins) and all 520 port registers inside their strips.

What moved
----------

* The clock roots, which the tree builder had moved off the pins on every earlier layout, now stay at the pins. That is the cause of the first run's fast tree and late read clocks, and it is fixed in the placement script.
* The functional setup margin fell by 2.9 ps, to +4.9 ps, on the bank 0 QP-state memory's read, charge and write-back loop, the same path as on the closure layout. Its read clock landed at −58.2 ps against −61.9 ps on the closure layout. Both lie within the trim's 3 ps of plan and the specification's 15 ps, and the 3.7 ps of earlier read clock is the margin that the closure layout had in hand. Nothing was changed for it, since the trim aims at the plan and not beyond it.
* Hold at FF fell by 3.0 ps, to +10.6 ps, on the ring inputs (``ring_in_data[7]`` to its input register), the same class as before. The ring pins moved 20 um west with the plan, and the hold repair's margin of 5 ps still holds.
* The edges over the router's adjusted capacity moved with the west groups, from y = 37 to 62 um up to 48 to 79 um, and rose from 277 to 331. Every such edge has free tracks, and the router finished without a violation.
* The port slacks at global route moved by up to 33 ps either way (table above), and the least, ``east1_stall``, keeps +23.4 ps. Their cause was not traced path by path.

Not run on these trial layouts: the whole sign-off run (only its slack and electrical checks), the hand-off views and the DRC deck. The release run of make signoff covers them.
