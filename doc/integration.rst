Bawku-TG integration
====================

Bawku-TG is delivered to the generator ASIC as a hard block, and the ASIC carries four copies of it. Each copy is one flat ASAP7 layout with its own clock trees, supply straps up to M9 and 14 SRAM macros inside. The chip connects its clocks, resets, test pins, the two east descriptor ports to the packet builder, the two west ports to the receive MAC and the register ring. This manual gives what the chip needs to place, supply, clock, constrain and reset each copy, and what the delivered views do and do not hold.

Figures are from the release 2.5 layout, which ``make signoff`` builds from the sources of release 2.5 (run record Release 2.5), and from the views made of it. They are to be refreshed with every new layout. ``make handoff`` writes each figure file anew, and ``make handoff-check`` compares them.

Release 2.5
-----------

Release 2.5 mends one fault of release 2.4 (erratum below) and changes no register, field or ID (version 2). Its outline, pins and their table, supply straps and bumps are those of release 2.4. No rule of the interface manual changes. The block now meets the rule that a zero-delay QP with credit stays ready for the next cycle (Bawku-TG interface, Cycle timing) also when another QP of its half was granted or given credit before it, since each QP keeps its own credit level up to seven and no half keeps extra credit for one QP.

The RTL change reaches every QP of every bank, so the block is a new layout, as releases 2.0, 2.2, 2.3 and 2.4 were:

* Clock arrival. The mean arrival at the registers moved against release 2.4 by +4.0 ps for core_clk at SS (+1.9 ps at TT, 0.0 ps at FF), +15.6 ps for ring_clk at SS (+13.9 and +12.7 ps), and +4.1 ps for scan_clk in shift at SS (+0.1 ps at FF). The chip's tree must deliver each clock that much earlier than before, and the integration constraints carry the new figures (Clocks).
* Port figures. Every port's setup and hold slack and clock to output under the integration constraints moved, by up to 106.8 ps at the late clock to output of ``west0_blocks_sent`` at SS and up to 61.7 ps at the ring outputs, whose budgets they still meet. The table below gives each port group's range, and ``make view-changes`` writes every port's figures on both sides into the hand-off folder (``view_changes.txt``). Every port meets its budget in sign-off, and the views match the block within 0.49 ps in functional mode and 1.22 ps in shift.
* Power and static drop. In the sustained phase of the workload run the block draws 104.70 mW at TT, against 105.14 mW for release 2.4, and 80.06 mW over the whole run against 80.16 mW. These figures rest on the kit's typical-only macro views and are estimates. The static drop is 0.74% on VDD and 0.69% on VSS, as before (Supply).

.. include:: integration_changes.rst

Erratum of release 2.4
~~~~~~~~~~~~~~~~~~~~~~

* A zero-delay QP that is granted alone after another QP of its half loses one to three grant cycles: at the handover when the two were granted in turn, or after its own first three grants when it starts only after the other has run dry or stopped. Release 2.4 keeps the credit beyond a level of 3 for one QP of each half, and the refresh of the other QP's grants takes it away. In a half with two or more zero-delay QPs that take turns, expect up to three lost grant cycles at each handover.

Release 2.4
-----------

Release 2.4 mends two faults of release 2.3 (errata below) and changes no register, field or ID (version 2). Its outline, pins and their table, supply straps and bumps are those of release 2.3. Two rules seen at the pins change (Bawku-TG interface, Cycle timing):

* A credit or BECN record books a withheld grant cycle of its QP's half whenever the entry that it would merge into can be cleared before it arrives: when a grant or reload of the QP is made in the cycle after the pins, when an access of the QP in that cycle clears the entry, or when the half withholds that cycle's grant, whose slot drains the lowest entry. A drain in a slot that the half did not withhold passes over a QP with a record at the pins in the two cycles before. Records for one QP that meet its drains therefore cost a zero-delay QP of the half a few more grant cycles than in release 2.3, and records within the acceptance rate are no longer dropped.
* A zero-delay QP that has just been given credit keeps ready while it has credit, whatever accesses of other QPs of its half come before or after its own, and also when the credit arrives before the QP's first timer compare. It still loses grant cycles when it goes on alone after another QP of its half (Erratum of release 2.4).

The RTL change reaches every bank, so the block is a new layout, as releases 2.0, 2.2 and 2.3 were:

* Clock arrival. The mean arrival at the registers moved against release 2.3 by −8.0 ps for core_clk at SS (−4.5 ps at TT, −2.2 ps at FF), −16.3 ps for ring_clk at SS (−12.3 and −9.7 ps), and −8.0 ps for scan_clk in shift at SS (−2.2 ps at FF). The chip's tree must deliver each clock that much later than before, and the integration constraints carry the new figures (Clocks).
* Port figures. Every port's setup and hold slack and clock to output under the integration constraints moved, by up to 74.4 ps at ``scan_in``'s setup slack in functional mode, where it has hundreds of picoseconds to spare, and by up to 37.5 ps at the blocks-sent outputs. Every port meets its budget in sign-off, and the views match the block within 0.53 ps in functional mode and 1.01 ps in shift.
* Power and static drop. In the sustained phase of the workload run the block draws 105.14 mW at TT, against 103.44 mW for release 2.3, and 80.16 mW over the whole run against 79.15 mW. These figures rest on the kit's typical-only macro views and are estimates. The static drop is 0.74% on VDD and 0.69% on VSS (Supply).

Release 2.4's view changes against release 2.3 are given in release 2.4's own integration notes.

Errata of release 2.3
~~~~~~~~~~~~~~~~~~~~~

* A record that the block takes to merge into its QP's pending entry, when that entry is drained before the record reaches the table, takes a new entry with no withheld cycle booked for it. A burst of eight records for other QPs of the half that follows then finds the table full, and its last record is dropped with ``record_dropped`` set, within the acceptance rate that the interface manual states. Avoid two records for one QP within five cycles ahead of a burst to its half.
* A zero-delay QP given credit after more than 64 cycles without a grant, or after another QP of its half took the half's extra credit, loses up to three grant cycles after its first three grants when a drain of another QP of its half comes in the cycles around its own.

Release 2.3
-----------

Release 2.3 mends four faults of release 2.2 (errata below) and changes no register, field or ID (version 2). Its outline, pins and their table, supply straps and bumps are those of release 2.2. Three rules seen at the pins change (Bawku-TG interface, Cycle timing, Field notes and Resets):

* Every credit or BECN record that will take a new pending entry withholds one grant cycle of its QP's half, the first from four cycles after the pins, and a half drains one entry in every free slot. A single zero-delay QP therefore loses one grant cycle for each such record to its half. A bank with ready QPs in both halves keeps its rate, since a half's fixed withheld cycle gives way to a booked cycle of the other half, and the workload keeps one grant per cycle.
* A CCTI sweep applies every tick counted before it began, so an index falls by one per tick, with a lag of at most the ticks of two sweeps.
* A command in the ring crossing when ``core_rst_n`` falls is answered ``not ready``, or ``done`` with its result if the core had finished it.

The RTL change reaches every bank, so the block is a new layout, as releases 2.0 and 2.2 were, and its clock tree and port logic were placed anew:

* Clock arrival. The mean arrival at the registers moved against release 2.2 by +8.9 ps for core_clk at SS (+6.1 ps at TT, +5.0 ps at FF), −1.7 ps for ring_clk at SS (−0.9 and −0.3 ps), and +8.5 ps for scan_clk in shift at SS (+4.7 ps at FF). The chip's tree must deliver core_clk and scan_clk that much earlier than before, and ring_clk that much later, and the integration constraints carry the new figures (Clocks).
* Port figures. Every port's setup and hold slack and clock to output under the integration constraints moved, mostly by tens of ps and most at the ring outputs, whose clock to output is up to 66.4 ps earlier at SS. The table below gives each port group's range, and ``make view-changes`` writes every port's figures on both sides into the hand-off folder (``view_changes.txt``). Every port meets its budget in sign-off, and the views match the block within 0.48 ps in functional mode and 1.45 ps in shift.
* Power and static drop. In the sustained phase of the workload run the block draws 103.44 mW at TT, against 104.22 mW for release 2.2, and 79.15 mW over the whole run against 82.10 mW. These figures rest on the kit's typical-only macro views and are estimates. The static drop is 0.73% on VDD and 0.69% on VSS, as before (Supply).
* Scan. ``scan_en`` now has a buffer at its pin, and the shift views carry its arcs to the clock gates and the scan-out gates, which the integration constraints, holding it at 1 in shift, do not use.

Release 2.3's view changes against release 2.2 are given in release 2.3's own integration notes.

Errata of release 2.2 and earlier
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four faults below are in every release from 1.0 to 2.2, whose drain, sweep, ring node and extra credit are the same.

* Records for one memory half are dropped within the acceptance rate that the interface manual states, when that half is granted in every cycle: a burst of eight records of one kind followed by one record every two cycles sets ``record_dropped`` and loses the records' credit or BECN. A lost credit record can leave its QP without credit for good. Keep the records of one half below about 0.4 per cycle in a bank, or avoid a zero-delay QP that is granted in every cycle in a half that receives bursts.
* A ring read cut by a core reset two to three ring cycles before the ring node takes the answer can be answered ``done`` with data 0, and in silicon with any mix of the old and cleared bits. Discard a ``done`` answer to a command whose crossing overlapped a core reset.
* CCTI timer ticks that come while a sweep of the port runs are lost, so at ``ccti_timer`` 1, or under load, indices fall more slowly than the timer says, with no error or status bit.
* A zero-delay QP alone in its bank loses three grant cycles after an access to another QP of its half (a drain, a sweep step, a ring access or a port change).

Release 2.2
-----------

Release 2.2 fixes a fault of the pick. Each memory half of a bank now has a round robin of its own, so that a half that withholds its candidates never has a ready QP passed by a grant of the other half. The interface manual restates the scheduling bound: a QP that stays ready is granted before its bank has made 765 grants from picks in which its half offers candidates, and the other half takes at most three of those in a row (Bawku-TG interface, Scheduling, Bounds). The bound is counted in grants, since a steady stream of records to one half can withhold that half in every pick. Registers, ID (version 2), outline, pins and their table, supply straps and bumps are those of release 2.1.

The change is in the pick's search, so the block is a new layout, as release 2.0 was, and its clock tree and port logic were placed anew:

* Clock arrival. The mean arrival at the registers moved against release 2.1 by −8.2 ps for core_clk at SS (−5.3 ps at TT, −3.6 ps at FF), +10.0 ps for ring_clk at SS (+5.8 and +3.2 ps), and −7.6 ps for scan_clk in shift at SS (−3.2 ps at FF). The chip's tree must deliver each clock that much later or earlier than before, and the integration constraints carry the new figures (Clocks).
* Port figures. Every port's setup and hold slack and clock to output under the integration constraints moved, mostly by tens of ps, and the scan outputs' clock to output by up to 229 ps earlier in shift at SS, since the chains were stitched anew. The table below gives each port group's range, and ``make view-changes`` writes every port's figures on both sides into the hand-off folder (``view_changes.txt``). Every port meets its budget in sign-off, and the views match the block within 0.36 ps in functional mode and 0.83 ps in shift.
* Power and static drop. In the sustained phase of the workload run the block draws 104.22 mW at TT, against 102.08 mW for release 2.1, and 82.10 mW over the whole run against 81.10 mW, because the QP-state memories are accessed more often with the halves in turn. These figures rest on the kit's typical-only macro views and are estimates. The static drop is 0.73% on VDD and 0.69% on VSS, as before (Supply).

Release 2.2's view changes against release 2.1 are given in the run record Pick fairness and in release 2.2's own integration notes.

Erratum of releases 2.0 and 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 2.0 and 2.1 (and in every earlier release, whose pick is the same) one round robin covers both memory halves of a bank, and a grant moves its pointers past every QP of a withheld half. When a bank's round of grants lasts a multiple of eleven cycles, the same visit of a group meets its half's withheld cycle every round, and a ready QP of that group can wait as long as the pattern lasts (Bawku-TG design review, P9). It was seen in the saturation workload at core_clk 0.80 ns and ring_clk 12.37 ns, where one QP waited 1,227 cycles, and the pick's unit sweep shows it with 44 ready QPs in eleven groups, where 6 of the 44 QPs are never granted. The length of the round follows the number of ready QPs, so any traffic with many ready QPs in a bank can meet it, and on-demand withholds can make it worse. No grant or descriptor is lost, and the wait ends when the set of ready QPs changes. Releases 2.0 and 2.1 give no bound on such a wait.

Release 2.1
-----------

Release 2.1 changes the testbench and the reference model alone. The RTL, the layout and every view are those of release 2.0. The interface manual now states what the chip's clocking and reset sequence may rely on, where it gave only bounds before:

* Clocks. core_clk runs at up to 1.25 GHz and ring_clk at up to 125 MHz, with any phase between them, as long as the ring_clk period is at least 5 core_clk periods (Bawku-TG interface, Ports).
* After a core reset. West records at the pins from cycle R + 258 are taken, and earlier ones ignored. Link-credit records are taken from R + ``holdoff``. A ring command whose last byte the node takes in cycle R + 261 or later is carried out, and R + 258 to R + 260 are free (Bawku-TG interface, Resets).

One fault of the block was found by the new bench and is not fixed in this release: under a saturating workload at one clock relation (core_clk 0.80 ns, ring_clk 12.37 ns), one QP waited 1,227 cycles for a grant against the stated bound of 1,024, because the pick's round robin locked to the memory halves' withhold pattern (Bawku-TG design review, P9). Release 2.2 fixes it (Erratum of releases 2.0 and 2.1).

Release 2.0
-----------

Release 2.0 gates the clocks of the block's SRAM macros, so that each macro clock pin that can idle runs only on the cycles with an access. Its function, registers and ID (version 2, with ERRORS bit 5 ``credit_clipped`` of release 1.2) are those of release 1.2, and so are the outline, the pins and their table, and the supply straps and bumps. The block is a new layout, though, with a new clock tree, so the timing views and the integration constraints change.

* Clock arrival. The mean arrival at the registers is later than in release 1.2 by 13.9 ps for core_clk at SS (8.6 ps at TT, 4.9 ps at FF), 18.1 ps for ring_clk at SS (14.4 and 12.1 ps), and 13.6 ps for scan_clk in shift at SS (4.8 ps at FF). The chip's tree must deliver each clock that much earlier than before, and the integration constraints carry the new figures (Clocks).
* Port figures. Every port's setup and hold slack and clock to output under the integration constraints moved, by a few ps to about 90 ps, since the block's port logic was placed anew. ``make view-changes OLD_HANDOFF=... OLD_RELEASE=1.2 NEW_RELEASE=2.0`` on release 1.2's and 2.0's views gives each port group's range. Every port still met its budget in sign-off, and the views matched the block within 0.56 ps.
* Power. In the sustained phase of the workload run (7,504 to 10,504 ns, one descriptor a cycle) the block draws 102.07 mW at TT, against 133.65 mW for release 1.2, and 81.1 mW over the whole run against 129.2 mW. The supply current falls from 191 to 146 mA a rail in the sustained phase (at 0.7 V). These figures rest on the kit's typical-only macro views and are estimates.
* Static drop. 0.73% on VDD and 0.69% on VSS at the sustained phase's power, against 0.92% on each in release 1.2.

Nothing changes at the pins or the outline. The pin table below is checked against the new layout by ``make signoff``.


Views
-----

``make handoff`` builds the views from the final routed database into one folder (build/bawku_tg/handoff). It needs the clock and cell checks to have run on the same layout (``make check-clocks`` and ``make check-cells``), and fails if their reports are missing or older than the layout. No view is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``6_final.gds``
     - Merged GDS. The four kinds of SRAM macro have no layout in the kit and stay empty cells
   * - ``6_final.odb``, ``6_final.def``
     - Routed database, in the layout tool's format and as DEF
   * - ``bawku_tg.lef``
     - Abstract: outline, site, signal pins, supply pins on M9, obstructions
   * - ``bawku_tg_SS.lib``, ``bawku_tg_TT.lib``, ``bawku_tg_FF.lib``
     - Timing views at SS (0.63 V, 100 C), TT and FF, functional mode
   * - ``bawku_tg_shift_SS.lib``, ``bawku_tg_shift_FF.lib``
     - Timing views at SS and FF, scan shift mode
   * - ``bawku_tg.v``
     - Final netlist without fillers and taps
   * - ``bawku_tg_physical.v``
     - Final netlist with fillers and taps
   * - ``bawku_tg.slow.spef``, ``bawku_tg.fast.spef``
     - Parasitics for the flow's two extraction corners
   * - ``bawku_tg_integration.sdc``
     - Integration constraints (below)
   * - ``bawku_tg_model.sdc``
     - The constraints the views were written from
   * - ``bawku_tg_model_shift.sdc``
     - The shift constraints the shift views were written from
   * - ``clocks_func_*.txt``, ``clocks_shift_*.txt``
     - Mean clock arrival at the registers, by mode and corner
   * - ``pins.txt``
     - Signal pins by edge, and the supply straps
   * - ``abstract.txt``
     - Check of the abstract
   * - ``skew_table.rst``, ``cells.txt``
     - Skew table and cell figures of the project's clock and cell checks, among them the hold cells' share of the standard-cell area (3.69%)
   * - ``view_check.txt``
     - Report of ``make handoff-check``
   * - ``MANIFEST``
     - Source build, repository commit and the checksum of every file

The kit has one set of extraction rules, so the two SPEF files hold the same extraction. The TT view is read with the slow one. Each timing view is written in a session with that corner's libraries alone, because a session with several corners gave every view the slow corner's clock to output. The views are written from the block's own constraints of their mode with no driving cell on the clock ports, because the writer counts that cell's delay into every arc and the chip's tree drives the clock pins with its own.

Outline and placement
---------------------

The outline is 203.904 × 127.440 um, 3,776 sites by 472 rows of ``asap7sc7p5t``, with its origin at the lower left corner. Pins stand on the east, west and south edges, and the north edge has none.

A copy is placed R0 or mirrored about the x axis (MX, ``SYMMETRY X`` in the abstract). The M9 supply straps run north to south, and these two orientations keep their x positions, so one chip grid lands on every copy. MX moves the south pins (ring, clocks, resets and test) to the north edge. Mirroring about the y axis or turning by 180 degrees would swap the order of the VDD and VSS straps, and a quarter turn would lay the M4 and M5 pins along their edges and the straps east to west. None of these is allowed. The x position of a copy must put its straps on the chip's grid (Supply).

The abstract obstructs M1 to M9 and the implant layers over the whole outline, except for a notch one track pitch wide around each pin, so the chip routes nothing across a copy. The obstruction reaches 0.023 um beyond the north and south edges, where the supply straps end. The chip's rows must end short of the outline. The block keeps a halo of 1.0 um around its own macros, and the same is proposed around each copy, with a wider channel in front of the pin edges for the wires to pins at 0.096 um pitch. The width of that channel is the chip's router's to find, and neither was checked at chip level.

Pins
----

Every signal pin stands where the pin plan of the specification puts it (Bawku-TG specification, Floorplan, Pins), and the floorplan check holds each build to the plan, so the positions below stay put from one build of the block to the next as long as the outline and the power grid do. Each port is one group on its edge. Each bus is one unbroken run in bit order, every second track (0.096 um), with bit 0 at its south end on the east and west edges and at its west end on the south edge, and the unread bits of ``west*_event`` in their places. The single-bit pins of a group stand at its north or east end, after its buses. Neighbouring groups stand at least 10 tracks (0.48 um) apart, and each clock pin has at least 3 free tracks on each side, room for a shielded route at 0.12 um width and 0.072 um spacing with the shield on the third track. Every signal pin is 0.024 um wide and 0.084 um deep, on M4 on the east and west edges and on M5 on the south edge.

The table gives the pin centres along the edge, in um from the south-west corner. It is generated from the hand-off's pin list of the layout, and make signoff checks that it matches the layout it builds.

.. include:: integration_pins.rst

The east groups stand beside their ports' skid pairs, port 0 above and port 1 below, and the west groups on either side of the die's centre line, port 0 north of port 1. The south groups each lie between two pairs of the block's M5 supply straps. The clocks stand together near the middle of the south edge with ``scan_clk`` between ``core_clk`` and ``ring_clk``, and each clock's input buffer and mux are held at the pins, so the block's trees start there. The unread event bits (59, 55:44 and 31:16, ignored by the Bawku-TG interface manual, West event ports) have no load inside the block, and the chip may tie them or leave them open.

The chip should route each group as one bus to its partner, and each clock shielded up to its pin. The partners of one copy should be laid out in the same order, bit 0 to the south, so that no bus crosses itself.

A copy placed MX reads its east and west runs from north to south: bit 0 stands at the north end of each bus and the single-bit pins at the south end of each group, and the groups themselves swap places along the edge (port 0's groups below port 1's). Its south groups move to the north edge in the same west to east order. The chip connects an MX copy to partners whose pins are mirrored the same way, so that its buses also run straight. A partner laid out for an R0 copy would need every bus reversed across its full width, and no R0 and MX copy should share a partner's bus.

Supply
------

The block is fed by the chip's bumps over it, at the pitch of 25.92 um in both directions that the specification gives (Bawku-TG specification, Power grid). The chip places each copy so that a VSS bump stands at (6.48, 6.48) um from the block's origin, which puts the VSS bumps at (6.48 + 25.92 i, 6.48 + 25.92 j) um and the VDD bumps at (19.44 + 25.92 i, 19.44 + 25.92 j) um, 40 of each (i = 0 to 7, j = 0 to 4). The origin of an R0 copy therefore lies 6.48 um below and to the left of a VSS bump site. An MX copy keeps its straps' x positions, so its pads still land on them, but the bump rows then meet the straps at other heights, and its drop was not analysed. Each bump pad, 10 um square, lands on every M9 strap of its net under it.

The supply pins are the block's M9 straps, 2.0 um wide and as tall as the outline, every 6.48 um for each net: VSS centred at 1.0 + 6.48 k um and VDD at 4.24 + 6.48 k um from the west edge. The lower layers of the grid are inside the abstract's obstruction and have no pins. No chip wire may land on the block's M9 between its straps, and the chip's own grid must not cross the block on M9.

Sign-off reads the static drop from these bump pads to the cells' pins, with the sustained phase's power at TT: 0.74% (5.15 mV) on VDD and 0.69% (4.82 mV) on VSS against the specification's 2%. The drop in the package and in the bumps is the chip's and comes on top. The block draws 104.70 mW there, 150 mA a rail, of which the 14 macros take 71.9 mW as sign-off counts them (the kit's macro views give each running clock pin 3.36 mW, and the specification's figures add 20.8 mW), and 80.16 mW over the whole workload run. Where the chip sizes its grid for a block that runs every macro clock on every cycle, it should take release 1.2's 133.65 mW (191 mA a rail).

Clocks
------

Both functional clocks enter on the south edge and pass a clock mux that selects scan_clk when ``test_mode`` is 1 (Bawku-TG specification, Clocks and resets). The mean arrival is taken midway between the early and late arrival at every register of the clock, macros and clock gates left out, from an ideal edge at the pin, in the sessions that write the views. The latest sink is the clock check's figure, from a pin driven by the block's input driver (``make check-clocks``).

.. list-table::
   :header-rows: 1
   :widths: 12 10 24 24 20

   * - Clock
     - Period
     - Mean arrival SS / TT / FF
     - Latest sink SS / FF
     - Skew without offset SS / FF
   * - ``core_clk``
     - 800 ps
     - 274.3 / 209.5 / 174.6 ps
     - 368.4 / 227.5 ps (a ``cand`` register)
     - 29.3 / 24.8 ps
   * - ``ring_clk``
     - 8 ns
     - 272.2 / 206.4 / 169.0 ps
     - 298.9 / 184.2 ps
     - 1.9 / 1.7 ps
   * - ``scan_clk`` (shift)
     - 10 ns
     - 251.5 / 191.4 / 158.8 ps
     - 345.0 / 211.2 ps (a ``cand`` register)
     - 29.3 / 24.8 ps over the core tree, 1.9 / 1.7 ps over the ring tree

The port budgets count from the clock edge at the block's port registers, which stand at the nominal latency with no scheduled offset. The packet builder, the receive MAC and the ring's registers must be clocked at that same time. So the chip's tree must deliver core_clk to each copy's pin earlier than to the partner registers by the mean arrival (274.3 ps at SS, 174.6 ps at FF), and ring_clk earlier than to the ring's registers by 272.2 ps at SS and 169.0 ps at FF. The integration constraints state this as virtual clocks at those latencies, the figures of the release 2.5 views, which lie up to 15.6 ps later than release 2.4's (Release 2.5).

Three groups of sinks inside the block run at a scheduled offset from the nominal latency. They are not seen at the pins except through the views, and the chip has nothing to do for them. The table is the skew table of ``make check-clocks``.

============== ============================== ======== =========== ======== ===========
Group          Path served                    Plan SS  Achieved SS Plan FF  Achieved FF
============== ============================== ======== =========== ======== ===========
``cand``       P1, bank pick (L2)             +60.0 ps +59.9 ps    +33.0 ps +34.7 ps
``timer_read`` timer read, expiry test, tz    −60.0 ps −52.9 ps    −33.0 ps −32.5 ps
``state_read`` state read, charge, write-back −60.0 ps −59.5 ps    −33.0 ps −34.7 ps
============== ============================== ======== =========== ======== ===========

Port budgets
------------

A budget is the share of the period left outside the block, counted from the mean arrival at the port registers. An input budget is the latest arrival of the partner's data at the pin after that edge. An output budget is the time the partner has for its wire and setup, so the block's output is valid at the pin by the period less the budget and the 24 ps setup uncertainty. Every minimum delay is 0, so the partner's outputs must hold until the edge at the block's port registers and the block's outputs hold until the edge at the partner's. The drivers and loads are those the block was closed with, a ``BUFx4_ASAP7_75t_L`` on every data input and 5 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 10 26 10 10 10 34

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
     - Assumed of the partner
   * - East
     - ``east*_stall`` in, ``east*_desc`` and ``east*_valid`` out
     - core_clk
     - 520 ps
     - 520 ps
     - The packet builder's stall leaves its register and reaches the pin within 520 ps, and the builder takes the descriptors with 520 ps for wire and setup
   * - West
     - ``west*_event*`` in, ``west*_blocks_sent`` out
     - core_clk
     - 360 ps
     - 320 ps
     - The receive MAC's records reach the pins within 360 ps, and the MAC takes the totals with 320 ps for wire and setup
   * - Ring
     - ``ring_in_*`` in, ``ring_out_*`` out
     - ring_clk
     - 3,200 ps (40%)
     - 3,200 ps (40%)
     - The ring's neighbours take 40% of the 8 ns period each way
   * - Scan, shift
     - ``scan_in`` in, ``scan_out`` out
     - scan_clk
     - 4,000 ps (40%)
     - 4,000 ps (40%)
     - The tester or the chip's scan routing takes 40% of the 10 ns period each way

The view check's largest difference between each view and the block's netlist timing under these budgets, in ps (view less netlist), on the release 2.5 layout:

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 18 18

   * - Ports
     - Figure
     - SS
     - TT
     - FF
   * - East inputs
     - setup / hold slack
     - −0.04 / +0.21
     - −0.08 / +0.22
     - −0.03 / +0.14
   * - East outputs
     - clock to output, late / early
     - +0.11 / −0.17
     - −0.06 / −0.17
     - +0.10 / −0.12
   * - West inputs
     - setup / hold slack
     - −0.32 / +0.49
     - −0.25 / +0.35
     - −0.18 / +0.32
   * - West outputs
     - clock to output, late / early
     - +0.15 / −0.25
     - +0.18 / −0.19
     - +0.15 / −0.18
   * - Ring inputs
     - setup / hold slack
     - +0.18 / +0.11
     - +0.09 / +0.13
     - +0.09 / +0.09
   * - Ring outputs
     - clock to output, late / early
     - +0.20 / +0.16
     - +0.07 / −0.11
     - +0.03 / −0.07
   * - Resets
     - setup slack
     - +0.11
     - +0.02
     - +0.04
   * - ``scan_in`` (functional, static)
     - setup slack
     - +0.18
     - −0.21
     - −0.16
   * - ``scan_in``, shift
     - setup / hold slack
     - −0.25 / +0.20
     - not written
     - −0.16 / +0.13
   * - ``scan_out``, shift
     - clock to output, late / early
     - +1.22 / −0.65
     - not written
     - +0.77 / −0.36
   * - Resets, shift
     - setup slack
     - −0.03
     - not written
     - −0.02

The check passes on the release 2.5 layout in every mode and corner, with 1,102 figures on 560 ports at each functional corner and 66 figures on 34 ports at each shift corner. The largest difference is 0.49 ps in functional mode (the hold slack of ``west1_event`` at SS) and 1.22 ps in shift (the late clock to output of ``scan_out`` at SS), against 0.53 and 1.01 ps on the release 2.4 layout, and the mean arrivals written in the integration constraints are those measured with the views. A view gives the wire from a pin to its input buffer as the pin's capacitance alone, without its resistance, so a buffer placed far from its pin makes the view pessimistic. An earlier layout, whose scan pins stood over the pin channels of the south macros with their buffers up to 17 fF of wire away, failed the check there by 7 ps, and the scan input buffers now stand at their pins.

``make handoff-check-bad`` times the FF view as if it were the SS view and must fail by the check's own verdict at the east descriptor outputs, and ``make handoff-check-bad-shift`` does the same with the shift views and must fail at the scan inputs. On the release 2.5 layout both fail as they must (``make signoff`` runs both).

Not checked
-----------

* The shift mode at TT, for which no view is written, and the functional ports in shift, whose bounds a view can't hold (Checks).
* Routing into the abstract at chip level. The router's abstract covered the pins with the obstructions, which a router cannot reach, so the obstructions are cut one track pitch around each pin when the abstract is written. No chip was routed with them.
* The abstract against the GDS. The abstract carries no antenna figures, so nets across a copy's edge may break the antenna rule in the chip's GDS while the chip's router passes them.
* The halo and the pin channels (Outline and placement), the chip's supply connection, and the drop of an MX copy (Supply).
* The macros' real timing (Macros).

Open items
----------

* Antenna figures in the abstract.
* A floorplan for eight and ten banks that keeps rows at the south edge's centre for the pin plan (Bawku-TG specification, Floorplan, Pins).
