Bawku-TG integration
====================

Bawku-TG is delivered to the generator ASIC as a hard block, and the ASIC carries four copies of it. Each copy is one flat ASAP7 layout with its own clock trees, supply straps up to M9 and 14 SRAM macros inside. The chip connects its clocks, resets, test pins, the two east descriptor ports to the packet builder, the two west ports to the receive MAC and the register ring. This manual gives what the chip needs to place, supply, clock, constrain and reset each copy, and what the delivered views do and do not hold.

Figures are from the closure layout, the layout that the closure run of make signoff builds (runs/closure.rst) from the flow at commit 70f7926, and from the views made of it. They are to be refreshed with every new layout. ``make handoff`` writes each figure file anew, and ``make handoff-check`` compares them.

Views
-----

``make handoff`` builds the views from the final routed database into one folder, build/bawku_tg/handoff (``$(FLOW_BUILD)/handoff``). It needs the clock and cell checks to have run on the same layout (``make check-clocks`` and ``make check-cells``), and fails if their reports are missing or older than the layout. No view is committed.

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
     - The shift constraints the scan_clk arrival was measured with
   * - ``clocks_func_*.txt``, ``clocks_shift_*.txt``
     - Mean clock arrival at the registers, by mode and corner
   * - ``pins.txt``
     - Signal pins by edge, and the supply straps
   * - ``abstract.txt``
     - Check of the abstract
   * - ``skew_table.rst``, ``cells.txt``
     - Skew table and cell figures of the project's clock and cell checks, among them the hold cells' share of the standard-cell area (3.54%)
   * - ``view_check.txt``
     - Report of ``make handoff-check``
   * - ``MANIFEST``
     - Source build, repository commit and the checksum of every file

The kit has one set of extraction rules, so the two SPEF files hold the same extraction. The TT view is read with the slow one. Each timing view is written in a session with that corner's libraries alone, because a session with several corners gave every view the slow corner's clock to output. The views are written from the block's own functional constraints with no driving cell on the clock ports, because the writer counts that cell's delay into every arc and the chip's tree drives the clock pins with its own.

Outline and placement
---------------------

The outline is 203.904 × 127.440 um, 3,776 sites by 472 rows of ``asap7sc7p5t``, with its origin at the lower left corner. Pins stand on the east, west and south edges, and the north edge has none.

A copy is placed R0 or mirrored about the x axis (MX, ``SYMMETRY X`` in the abstract). The M9 supply straps run north to south, and these two orientations keep their x positions, so one chip grid lands on every copy. MX moves the south pins (ring, clocks, resets and test) to the north edge. Mirroring about the y axis or turning by 180 degrees would swap the order of the VDD and VSS straps, and a quarter turn would lay the M4 and M5 pins along their edges and the straps east to west. None of these is allowed. The x position of a copy must put its straps on the chip's grid (Supply).

The abstract obstructs M1 to M9 and the implant layers over the whole outline, except for a notch one track pitch wide around each pin, so the chip routes nothing across a copy. The obstruction reaches 0.023 um beyond the north and south edges, where the supply straps end. The chip's rows must end short of the outline. The block keeps a halo of 1.0 um around its own macros, and the same is proposed around each copy, with a wider channel in front of the pin edges for the wires to pins at 0.096 um pitch. The width of that channel is the chip's router's to find, and neither was checked at chip level.

Pins
----

Positions are the pin centres along the edge, in um from the south-west corner (y on the east and west edges, x on the south edge). The pitch is the least distance between neighbouring pins of a port. Every signal pin is 0.024 um wide and 0.084 um deep.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 7 6 40 10

   * - Port
     - Dir
     - Edge
     - Layer
     - Pins
     - Position (um)
     - Pitch (um)
   * - ``east0_desc``
     - out
     - east
     - M4
     - 128
     - 93.708 to 105.996
     - 0.096
   * - ``east0_valid``
     - out
     - east
     - M4
     - 1
     - 94.764
     -
   * - ``east0_stall``
     - in
     - east
     - M4
     - 1
     - 106.092
     -
   * - ``east1_desc``
     - out
     - east
     - M4
     - 128
     - 21.324 to 33.612
     - 0.096
   * - ``east1_valid``
     - out
     - east
     - M4
     - 1
     - 33.516
     -
   * - ``east1_stall``
     - in
     - east
     - M4
     - 1
     - 21.228
     -
   * - ``west0_event``
     - in
     - west
     - M4
     - 64
     - 38.508 to 45.036, bits 13 to 15 at 2.028 to 2.220, unread bits at 5.388 to 6.924 and 124.332 to 125.388
     - 0.096
   * - ``west0_event_valid``
     - in
     - west
     - M4
     - 1
     - 40.620
     -
   * - ``west1_event``
     - in
     - west
     - M4
     - 64
     - 37.548 to 41.388, bits 12, 13 and 15 at 2.316 to 2.508, unread bits at 2.604 to 5.292
     - 0.096
   * - ``west1_event_valid``
     - in
     - west
     - M4
     - 1
     - 37.452
     -
   * - ``west0_blocks_sent``
     - out
     - west
     - M4
     - 96
     - 52.524 to 62.604
     - 0.096
   * - ``west1_blocks_sent``
     - out
     - west
     - M4
     - 96
     - 41.484 to 58.572
     - 0.096
   * - ``ring_in_data``
     - in
     - south
     - M5
     - 8
     - 127.020 to 129.228 and 133.356 to 134.700
     - 0.096
   * - ``ring_in_strobe``
     - in
     - south
     - M5
     - 1
     - 134.796
     -
   * - ``ring_out_data``
     - out
     - south
     - M5
     - 8
     - 133.260 to 134.604
     - 0.096
   * - ``ring_out_strobe``
     - out
     - south
     - M5
     - 1
     - 133.644
     -
   * - ``core_clk``
     - in
     - south
     - M5
     - 1
     - 128.748
     -
   * - ``ring_clk``
     - in
     - south
     - M5
     - 1
     - 128.844
     -
   * - ``test_mode``
     - in
     - south
     - M5
     - 1
     - 128.940
     -
   * - ``scan_clk``
     - in
     - south
     - M5
     - 1
     - 129.036
     -
   * - ``core_rst_n``
     - in
     - south
     - M5
     - 1
     - 131.436
     -
   * - ``ring_rst_n``
     - in
     - south
     - M5
     - 1
     - 134.028
     -
   * - ``scan_en``
     - in
     - south
     - M5
     - 1
     - 113.868
     -
   * - ``scan_in``
     - in
     - south
     - M5
     - 16
     - 74.508 to 76.140
     - 0.096
   * - ``scan_out``
     - out
     - south
     - M5
     - 16
     - 129.516 to 131.820
     - 0.096

The west ports of both MACs interleave on the west edge (west1_blocks_sent and west0_event share 41.5 to 45.0 um, and the two blocks_sent ports share 52.5 to 58.6 um). The unread event bits (59, 55:44 and 31:16, ignored by the Bawku-TG interface manual, West event ports) have no load inside the block and lie at the corners of the west edge. The chip may tie them or leave them open. Three read bits of each event port also stand at the south-west corner, about 35 um from the rest of their port, and their input buffers are placed there.

Supply
------

The block is fed by the chip's bumps over it, at the pitch of 25.92 um in both directions that the specification gives (Bawku-TG specification, Power grid). The chip places each copy so that a VSS bump stands at (6.48, 6.48) um from the block's origin, which puts the VSS bumps at (6.48 + 25.92 i, 6.48 + 25.92 j) um and the VDD bumps at (19.44 + 25.92 i, 19.44 + 25.92 j) um, 40 of each (i = 0 to 7, j = 0 to 4). The origin of an R0 copy therefore lies 6.48 um below and to the left of a VSS bump site. An MX copy keeps its straps' x positions, so its pads still land on them, but the bump rows then meet the straps at other heights, and its drop was not analysed. Each bump pad, 10 um square, lands on every M9 strap of its net under it.

The supply pins are the block's M9 straps, 2.0 um wide and as tall as the outline, every 6.48 um for each net: VSS centred at 1.0 + 6.48 k um and VDD at 4.24 + 6.48 k um from the west edge. The lower layers of the grid are inside the abstract's obstruction and have no pins. No chip wire may land on the block's M9 between its straps, and the chip's own grid must not cross the block on M9.

Sign-off reads the static drop from these bump pads to the cells' pins, with the sustained workload's power at TT: 0.92% on VDD and 0.92% on VSS against the specification's 2%, on the trial layout of the flow at a5d9275 (runs/closure.rst). The whole sign-off run on the closure layout reads 0.92% (6.41 mV) on VDD and 0.92% (6.45 mV) on VSS. The drop in the package and in the bumps is the chip's and comes on top. The block draws 128.0 mW, 183 mA a rail, of which the 14 macros take 103 mW as sign-off counts them (the kit's macro views give their clock pins an energy that adds 6.9 mW to each two-clock macro).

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
     - 265.6 / 204.3 / 171.4 ps
     - 353.6 / 228.1 ps (a ``cand`` register)
     - 25.7 / 22.3 ps
   * - ``ring_clk``
     - 8 ns
     - 255.7 / 193.1 / 157.1 ps
     - 282.3 / 172.0 ps
     - 2.3 / 2.9 ps
   * - ``scan_clk`` (shift)
     - 10 ns
     - 249.4 / 190.9 / 159.5 ps
     - 335.7 / 215.3 ps (a ``cand`` register)
     - 25.7 / 22.3 ps over the core tree, 2.3 / 2.9 ps over the ring tree

The port budgets count from the clock edge at the block's port registers, which stand at the nominal latency with no scheduled offset. The packet builder, the receive MAC and the ring's registers must be clocked at that same time. So the chip's tree must deliver core_clk to each copy's pin earlier than to the partner registers by the mean arrival (265.6 ps at SS, 171.4 ps at FF), and ring_clk earlier than to the ring's registers by 255.7 ps at SS and 157.1 ps at FF. The integration constraints state this as virtual clocks at those latencies.

Three groups of sinks inside the block run at a scheduled offset from the nominal latency. They are not seen at the pins except through the views, and the chip has nothing to do for them. The table is the skew table of ``make check-clocks``.

============== ============================== ======== =========== ======== ===========
Group          Path served                    Plan SS  Achieved SS Plan FF  Achieved FF
============== ============================== ======== =========== ======== ===========
``cand``       P1, bank pick (L2)             +60.0 ps +56.2 ps    +33.0 ps +37.1 ps
``timer_read`` timer read, expiry test, tz    −60.0 ps −57.4 ps    −33.0 ps −34.7 ps
``state_read`` state read, charge, write-back −60.0 ps −61.9 ps    −33.0 ps −36.4 ps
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

The worst slack at the pins under these budgets, from the netlist timing of the view check:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - East inputs
     - +41.1 ps
     - +107.6 ps
     - +149.1 ps
     - +40.2 ps
   * - East outputs
     - +50.5 ps
     - +86.9 ps
     - +159.7 ps
     - +32.9 ps
   * - West inputs
     - +159.4 ps
     - +96.7 ps
     - +298.8 ps
     - +31.3 ps
   * - West outputs
     - +230.1 ps
     - +105.8 ps
     - +346.4 ps
     - +46.6 ps
   * - Ring inputs
     - +4,600.3 ps
     - +66.0 ps
     - +4,690.3 ps
     - +24.0 ps
   * - Ring outputs
     - +4,595.1 ps
     - +102.7 ps
     - +4,691.3 ps
     - +42.8 ps

The shift budgets are not in the view check. Sign-off times the scan ports in shift mode on the netlist under the same budgets, and its worst shift setup slack is +728.4 ps at SS and +765.0 ps at FF.

Modes
-----

The block is signed off in two modes. The case values are part of the integration constraints.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 20 20 26

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``scan_clk``
     - ``core_clk``, ``ring_clk``
     - Views
   * - func
     - 0
     - 0
     - held low
     - running
     - Liberty views at SS, TT and FF
   * - shift
     - 1
     - 1
     - running, 100 MHz
     - held low
     - netlist and SPEF only

In functional mode ``scan_out`` is 0 and ``scan_in`` is static, bounded by one core period. In shift mode the functional inputs are held and the functional outputs are not read, so both are only bounded. Capture (``test_mode`` 1 with ``scan_en`` 0) is not constrained and was not timed.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized into both domains by two flops, and the registers use the synchronized resets (Bawku-TG specification, Clocks and resets).

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Reset
     - Minimum length
     - After release
   * - ``core_rst_n`` low
     - 4 ring_clk cycles (32 ns), with both clocks running
     - STATUS.ready rises within 300 core cycles, and ring commands are answered ``not ready`` until then
   * - ``ring_rst_n`` low
     - 4 ring_clk cycles (32 ns), with both clocks running
     - The node accepts a frame that starts 4 ring_clk cycles later or after

Either reset may be asserted alone, and while either is asserted both sides of the ring crossing are held. A core reset alone stops the east ports and clears the core, and a ring reset alone leaves traffic on east and west running (Bawku-TG interface, Resets). At power-up both clocks must run before the resets rise, and both resets are held low together for at least 32 ns. They may then rise in either order. The ring master reads STATUS until ready is 1, since only ID and STATUS are answered while the core clears its memories. Link-credit records of a port are further ignored for the port's hold-off count after ``core_rst_n`` rises (Bawku-TG interface, West event ports).

Integration constraints
-----------------------

constraints/bawku_tg_integration.sdc is written in the block's port names, so the chip applies each line to the pins of every copy. ``::block_corner`` (SS, TT or FF) must be set before it is read, and ``::block_mode`` selects func (the default) or shift. It holds the clocks at the pins, the virtual clocks of the port registers at the mean arrival of that corner, the budgets above, the case values of each mode, the bounds of the ring crossing and of the resets, and the scan ports in shift, each with its reason.

It differs from the block's own constraints where the views could not otherwise stand for the block.

* The budgets count from virtual clocks at the mean arrival, where the block's constraints name the register nearest that mean, which a view does not hold.
* The clock pins have no driving cell, as in the constraints the views were written from.
* The views hold the block's derate in their setup and hold arcs but not in their clock-to-output arcs. The integration constraints set the block's cell and net derate (0.95 early, 1.05 late) without objects, which gives those arcs the block's derate and the chip's own cells the same. The chip must keep that derate on the view's cell, and must not derate the view's setup and hold checks.
* The resets and the static ``scan_in`` are bounded by one core period after the clock edge at the receiving registers. The block's own constraints leave the clock latency out of that bound, which a view can't do, since its arcs hold the block's insertion. The chip's bound is therefore looser by about the insertion, and the block itself met the tighter one.

The views leave out the block's exceptions that name ``-to`` (the ring crossing inside the block), which the writer reports. No port path passes the crossing. The views also give the block's own worst internal path as the clock pin's minimum period (794.6 ps for core_clk at SS).

Macros
------

The kit ships abstracts and typical timing views only for the four kinds of SRAM macro. Every corner reads the typical view, derated by 10% (0.90 early, 1.10 late), so every figure that rests on a macro is an estimate, the SS and FF views among them. Clock to read data is 218 ps (240 ps derated), and setup and hold are 50 ps (Bawku-TG specification, Memories). The merged GDS holds no layout for the macros.

Checks
------

``make handoff`` checks the abstract. Every metal layer M1 to M9 must carry an obstruction, no pin may lie under the obstruction of its layer, the supply pins must stand on one layer, and the outline must be a whole number of sites.

``make handoff-check`` reads each of the SS and FF views into static timing (OpenSTA) as the one instance of a top, under the integration constraints, and times the routed netlist on its SPEF under the same constraints. It compares every port's setup and hold slack (inputs) and latest and earliest clock to output (outputs), and fails where one figure lies more than 5 ps off, where a port is timed on one side only, and where the mean arrivals in the integration constraints lie more than 5 ps from those measured with the views. The differences, model less netlist, are the largest over the pins of each port.

.. list-table::
   :header-rows: 1
   :widths: 26 24 14 14

   * - Ports
     - Figure
     - SS
     - FF
   * - East inputs
     - setup / hold slack
     - −0.19 / +0.64
     - −0.15 / +0.31
   * - East outputs
     - clock to output, late / early
     - −0.31 / −0.41
     - −0.15 / −0.23
   * - West inputs
     - setup / hold slack
     - −0.79 / +1.24
     - −0.68 / +0.76
   * - West outputs
     - clock to output, late / early
     - −0.20 / −0.10
     - +0.12 / −0.26
   * - Ring inputs
     - setup / hold slack
     - +0.06 / +0.98
     - +0.01 / +0.36
   * - Ring outputs
     - clock to output, late / early
     - −0.69 / +0.09
     - −0.25 / −0.12
   * - Resets
     - setup slack
     - +0.04
     - +0.02
   * - ``scan_in`` (functional, static)
     - setup slack
     - −0.32
     - −0.15

The check passes on the closure layout at both corners, with 1,102 figures compared at each. Every figure lies within 1.24 ps, the largest being the hold slack of ``west0_event[40]`` at SS, and the mean arrivals written in the integration constraints are those measured with the views. A view gives the wire from a pin to its input buffer as the pin's capacitance alone, without its resistance, so a buffer placed far from its pin makes the view pessimistic. An earlier layout, whose scan pins stood over the pin channels of the south macros with their buffers up to 17 fF of wire away, failed the check at ``scan_in`` by up to 6.8 ps at SS (runs/closure.rst). The scan pins now stand over rows that reach the south edge, so their buffers are placed at the pins, and the largest ``scan_in`` difference is 0.32 ps.

``make handoff-check-bad`` times the FF view as if it were the SS view and must fail by the check's own verdict at the east descriptor outputs. On the closure layout it fails as it must, for example at ``east0_desc[0]``, whose clock to output reads 249.1 ps late in the FF view against 432.6 ps in the netlist at SS.

The static drop and the mutant check, the last sign-off items left open, are now met. The drop is 0.92% per rail on a trial layout of the same grid (Supply, and runs/closure.rst), and the bench catches 30 of 30 mutants over all modules and 20 of 20 in control logic (runs/mutants.rst).

Not checked
-----------

* The TT view, and any view in shift mode, which is not written. The chip times shift from the netlist and SPEF.
* Routing into the abstract at chip level. The layout tool's abstract covered the pins with the obstructions, which a router cannot reach, so the obstructions are cut one track pitch around each pin when the abstract is written. No chip was routed with them.
* The abstract against the GDS. The abstract carries no antenna figures, so nets across a copy's edge may break the antenna rule in the chip's GDS while the chip's router passes them.
* The halo and the pin channels (Outline and placement), the chip's supply connection, and the drop of an MX copy (Supply).
* The macros' real timing (Macros).

Open items
----------

* Views for shift mode.
* Antenna figures in the abstract.
