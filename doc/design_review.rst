Design review
=============

The plan of Bawku-TG was reviewed before design work by readers who had no part in it and who had only the requirements and the plan. They worked concrete cases through it and reported faults that they could show. A second reading of the plan added the cases S1 to S5. Each row gives the failing case, its severity, the fix now in the specification, and the bench run or flow run that covers it. Bench runs are named by their ``+test`` argument, and model runs by their file under ``model/murphi``.

Severity is high where the block would lose or corrupt traffic or miss a stated rate, medium where a stated bound or a budget is missed, and low where the fix is a clarification.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - 18 QPs of one bank with delay 1 picked in lock step overflowed a 16-entry reload buffer, and two QPs were never granted again. NB = 3 fell below one grant per cycle.
     - high
     - Timers hold expiry visit numbers. The scan only reads, and the grant pipeline writes each reload into its lane through the write mask, so no reload buffer exists.
     - ``paced`` (bank 0 alone, delays 1 and 2, spacing and ``grants_per_kcycle``). The NB = 3 case needs another parameter value, which the bench may not set, so it is not run.
   * - R2
     - One zero-delay QP per port with 80-byte packets was re-armed only after about 7 cycles, giving about 286 grants per 1,000 cycles.
     - high
     - Per-QP ``cl`` and ``zd`` flops. The pick uses the state after one more grant, and the state pipeline forwards one grant's charged word to the next grant of the same QP.
     - ``zero_delay`` (1,000 grants per 1,000 cycles, a QP with credit 1 granted once); ``pick_pipeline.m``
   * - R3
     - A BECN that arrived while its QP's grant was between G2 and G4 left the old delay loaded, and two BECNs into one memory half took 7 cycles.
     - high
     - Pending BECN table per bank, merged into every state read and CCT address. A grant past its CCT read has its timer reloaded from the raised index within 6 cycles of the BECN at the pins.
     - ``becn`` (BECN from 6 cycles before to 6 after a grant; BECN pairs into one half)
   * - R4
     - With only the even QPs of bank 0 enabled, the even memory half was read every cycle, credit records were dropped, and the QPs deadlocked. Template ring writes waited for ever.
     - high
     - Pending credit table merged by forwarding. Each memory half withholds its candidates in one cycle out of eleven, and while its pending table passes its threshold or an operation has waited four cycles. Ring accesses to templates and CCTs get slots the same way. The accepted record rate is stated in the interface manual.
     - ``even_qp`` (one credit record per packet, fastest CCTI timer, no drop, credit balanced, ring response time)
   * - R5
     - With east stalled for 200 cycles about 55 descriptors waited in the skid buffer, already counted as sent, so the partner over-granted. A core reset alone cleared the totals while the partner kept its count.
     - high
     - Committed total for the credit test and sent total, counted at the east port, exported west. Classes stay masked after a core reset until a link-credit record initializes them.
     - ``stall``; ``resets``; ``link_credit.m``
   * - R6
     - A toggle crossing replayed or lost ring commands when one domain was reset, and a ring reset alone made the core run an all-zero command.
     - high
     - Four-phase request and acknowledge. Each reset is synchronized into both domains, and both sides of the crossing are held while either is asserted. Commands are answered ``not ready`` while the core is in reset or clearing. The core reset length is counted in ring cycles.
     - ``resets`` (each reset alone at its minimum length in several cycles of a transfer, both together, first access after each)
   * - R7
     - A bank's macro row was taken as about 300 um wide instead of 41.8 um, and NB = 10 did not fit six banks on one 307 um edge.
     - medium
     - One macro tier per bank, back-to-back pairs sharing a channel, and ⌈NB/2⌉ banks on the north edge.
     - Macro placement and global route of the full-size design (runs/)
   * - R8
     - With ``cand`` near the centre, P1 carried 260 um of wire and missed its budget by about 85 ps even at the offset limit.
     - high
     - ``cand`` is registered at each bank's inner edge, and the offset is set from placed timing.
     - Placed timing through ``cand`` with the offsets applied (runs/)
   * - R9
     - One offset value could not hold at SS and FF, since buffer delay at FF is 0.51 to 0.58 of SS.
     - medium
     - The skew table plans each offset per corner. Hold targets use the FF figures.
     - Skew table after the clock tree (not built yet)
   * - R10
     - The stage budget used SLVT flop figures and no clock-path OCV.
     - low
     - Budgets restated with LVT flops and OCV on the unshared clock path. SLVT kept for P1, L1 and L3, with its share reported on every run.
     - SLVT share in every placement record (runs/)
   * - R11
     - If ``tz`` and ``cl`` were updated one stage after the grant, a lone QP with delay 1 was granted in cycle 1 and again in cycle 4.
     - medium
     - ``tz`` and ``cl`` are updated from the grant register itself. Enabling a QP writes its expiry as the current visit.
     - ``paced`` (delay 1 spacing); ``ring`` (an enabled QP is granted); ``pick_pipeline.m``
   * - R12
     - A first candidate whose class had just run out gave no grant although the second was ready.
     - medium
     - The central pick falls back to the second candidate on a class or port mask too.
     - ``credit`` (class exhaustion mid-traffic with ``grants_per_kcycle``)
   * - R13
     - Reserving 66 blocks per grant with three grants in flight needed about 264 blocks of FCCL, so a VL advertising 200 could not carry short packets at line rate.
     - medium
     - ``max_blocks`` is a port register set to the longest packet in use. The interface manual states the headroom.
     - ``credit`` (small FCCL, short packets, line rate)
   * - R14
     - A ring write of credit 0 while a grant was in flight wrapped the charge to 65,535, and credit records could wrap upwards.
     - medium
     - Credit saturates at 0 and at its maximum. Class, length and ``max_blocks`` change only while disabled.
     - ``credit`` (credit write during traffic, records at the maximum)
   * - S1
     - The blocks-sent totals advance at the east port while packets still wait in the packet builder, so a partner that takes them as FCTBS advertises credit that it lacks.
     - high
     - The totals are specified as blocks accepted by the packet builder, and the receive MAC subtracts each VL's untransmitted blocks when it forms FCTBS. The link-credit model holds the builder's queue after the east port.
     - ``stall`` (partner forms FCTBS as specified); ``link_credit.m``
   * - S2
     - With eight busy banks, withholding one cycle in eight can fall on the same bank turn every time and starve one memory half of a bank.
     - high
     - Withholding is one cycle in eleven, which shares no factor with any bank count from 3 to 10.
     - ``saturate`` (every QP of every bank ready, each served within the bound)
   * - S3
     - A zero-delay QP that got a BECN kept ``tz`` set, so its new delay was written to the timer but never obeyed.
     - high
     - Writing a nonzero delay to a timer lane clears ``tz``, and ``zd`` reads as 0 while the QP has a pending BECN.
     - ``becn`` (zero-delay QP with a BECN waits its new delay)
   * - S4
     - After a core reset, a link-credit record formed before the partner saw the cleared totals opened a class with credit that did not exist.
     - high
     - Link-credit records are ignored for a hold-off time after a core reset (PORT_HOLDOFF), and the first record after it initializes the class.
     - ``resets`` (stale record during the hold-off)
   * - S5
     - A QP whose zero delay was not written kept an old expiry, which after a long wait read as a future time and silenced the QP for over 1 ms.
     - medium
     - Whenever a grant has cleared ``tz``, the timer lane is written, with the current visit for a zero delay.
     - ``becn`` (QP_TIMER after a zero-delay grant holds the current visit). The 1 ms wait itself is too long for a bench run and is not simulated.

Pin plan
--------

The pin plan (Bawku-TG specification, Floorplan, Pins) was reviewed in the same way after it was written, by a reader who had no part in it and had only the requirements and the specification. Every group fits where the plan puts it at two banks, and every port budget holds. The reader's faults follow, with the fixes now in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Q1
     - At eight banks the packed south row leaves 47 um stretches of rows at the two ends only. The clock window, taken within the longest stretch, lands next to the first bank, and the groups three windows from it fall under the timer macro. The core tree's root moves about 136 um off the centre line, and its farthest sink, 544 um away, takes 370 to 381 ps of wire against the 380 ps insertion limit.
     - medium
     - The clock window is the window over rows nearest the centre line at every bank count, and the pin script stops when that window lies more than one strap pitch from the line. At eight and ten banks the floorplan must split the south row at the centre, which is not built, since the block is built with two banks. The trunk's reason is now stated in the Pins subsection itself.
     - Floorplan check, pin plan (windows counted from the clock window). Only two banks are placed, so the stop is not exercised.
   * - Q2
     - The shielded clock route was derived at 0.048 um width and 0.048 um spacing on M5, which the kit does not allow: the widths step from 0.024 to 0.12 um, and beside a wire wider than 0.025 um the spacing is 0.072 um.
     - low
     - Restated at 0.12 um width and 0.072 um spacing: the shield stands on the third track and the next wire on the fourth, so 3 free tracks a side still hold.
     - Floorplan check, pin plan (free tracks beside each clock pin)
   * - Q3
     - Pins kept 0.048 um from the 0.12 um M5 straps, below the 0.072 um that M5 needs, and a window was said to hold 24 places where it holds 23. With 0.048 um the gap across a strap pair comes to 9 tracks, not the stated 10.
     - low
     - Pins keep 0.072 um from a strap, a window holds 23 places, and the 10-track gap follows from the strap pair with that clearance.
     - Floorplan check, pin plan (no strap inside a run); router DRC on the routed layout
   * - Q4
     - The strip beside a west group was said to be 60% filled. With scan flops, their buffers and one hold cell on each input it is about 80%, so at the placement density the registers spread about 4 um beyond the group's ends.
     - low
     - The specification states 80% and the spread. The budgets still hold with it.
     - Floorplan check, port registers at their edges; west port slack in the run record Pin plan
   * - Q5
     - The skid macros' read data pins lie in their lowest 6 um. Port 1's read data is next to its group, but port 0's crosses 22 to 35 um north to its strip box above the pair, about 15 to 25 ps, through a busy channel.
     - medium
     - None. Moving port 0's group between the pairs would reopen the east floorplan. The specification budgets the crossing, and the east output slack of port 0 at placement leaves more than 80 ps.
     - East port slack in the run record Pin plan

Credit clip change
------------------

The change of version 2 (ERRORS bit 5 ``credit_clipped`` and ID version 2, Bawku-TG specification, Change record) and its ECO method were reviewed before the ECO was run, by a reader who had no part in them and had only the requirements, the specification and the change plan. The flag's logic held in every case worked, among them a merge into an entry that a read consumes in the same cycle, two records of one cycle for one QP, a sum of exactly 65,535, a set and a clear one cycle apart, and both resets. The faults follow, with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Credit 1 and a record of 65,535 pending at a grant's slot: 65,534 is written and the bit is set, while the same record one cycle later gives 65,535 and no bit. The manual said that a record and a grant give their sum and that 65,535 sets nothing.
     - high
     - The interface manual states the order at a grant's slot (pending credit added and saturated before the charge) and gives both outcomes.
     - None: the bench does not aim a record at a grant's slot at the ceiling. Listed as a weakness.
   * - E2
     - Two records of one cycle share a new entry of 70,000, and a QP_STATE write's slot discards it: the merge has set the bit, while the manual's rule for the write said that no bit is set.
     - high
     - The rule now says that the discarded credit sets no bit at the slot, and that a clip in an earlier merge has set it already.
     - Bench ``clip`` (records drained before the write set the bit, records taken by the write's slot set none)
   * - E3
     - A memory slot's clip was given as "two cycles after the slot", with no slot cycle defined at the pins: a drain's clip is in ERRORS from d + 3, not d + 2.
     - high
     - The manual gives g + 5 for a grant in cycle g, and three cycles after G2 for other slots, since the carry is registered at G2 and qualified at G3.
     - Model window t + 5 to t + 133 for a record's clip, since slots are not seen at the pins
   * - E4
     - The core cycle in which a ring command reads or clears ERRORS was not defined, so neither the latencies nor the clear rule could be checked at the ports.
     - high
     - The manual states that a write acts in one core cycle between the last byte of its frame and the first byte of its response, and that the order of a clip and the write is free within that window.
     - Bench ``clip`` (a sweep of record arrival across a clearing write), and the RTL assertion ``clip_wins_clear``, which checks the same-cycle case in every run. A copy in which the clear wins fails the bench on that assertion (``make eco-bench-bad``); the bench's own check accepts either value in that cycle
   * - E5
     - The half's flag is a carry of the loop's own operands, so no cut avoids the loop's nets; copying back to the registers duplicates an adder and loads the memory read data.
     - high
     - The RTL keeps the carry as a net of its own, registers it as it is at the end of G2 and qualifies it at G3. The ECO takes that net with one flop load, proved equal to it, and reuses other nets only where they have 30 ps of setup slack or more. The loop keeps its gates, and its slack before and after is in the run record.
     - Run record ECO: credit_clipped (loop slack before and after)
   * - E6
     - A new register on the leaf of a gated register group loads only when that gate opens: a flag can stick at 1, or a lone clip can be missed.
     - high
     - The ECO clocks each new register from the leaf of a register that shares its clock net in the new synthesis (the plain core clock, no gate), never one with an offset, and lists the leaves.
     - Equivalence (clocks compared by source), sign-off equiv, ECO log
   * - E7
     - The slots that raise the half's flag were not named. Read literally the reset sweep counts, and X from the memories gives an unknown carry in four-state simulation.
     - low
     - The specification names the slots. The flag needs a valid access at G3, so the sweep and idle cycles, whose carry is unknown in four-state simulation, never raise it, and a slot without pending credit has no carry.
     - Four-state check on the patched copy
   * - E8
     - Two records of one cycle that create an entry above 65,535 were not "a merge" in the specification's words.
     - low
     - Reworded.
     - Bench ``clip`` (two records of one cycle, both ports)
   * - E9
     - A new register stitched between two ``cand`` registers makes a shift hop from a nominal clock into one 60 ps late.
     - low
     - The ECO inserts each new register after a register without an offset whose next register has none either.
     - Scan shift check on the ECO layout; shift hold in sign-off
   * - E10
     - The clock tree does not stay literally unchanged: seven sinks join leaf nets, which are routed again.
     - low
     - The change record says that the buffers, gates and offset leaves stay and the skew table is measured again. The frozen check lists the seven registers.
     - Clock check and skew table on the ECO layout; sign-off frozen
   * - E11
     - A ring reset alone was not said to keep ERRORS, and the forwarded word was given for grants and drains only, while the flag needs the word of any access.
     - low
     - Both stated; the RTL forwards the word of every access.
     - Equivalence (the forwarded word). A ring reset alone with bit 5 set is not aimed at by the bench.

Macro clock gate change
-----------------------

The plan of release 2.0 (a clock gate on every macro clock pin that can idle, on a new base layout with the outline, pins and supply of release 1.2, the bench held at its release 1.2 text, and a power goal in a window of the workload run) was reviewed before the RTL change by a reader who had no part in it and had only the requirements, the specification and the change plan. The faults follow, with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - An ``ICGx1`` gate into a 25 fF macro clock pin gives about 210 ps of slew at TT against the 60 ps limit, and about 160 ps of delay at SS. The ``state_read`` leaf then has about 80 ps left for the rest of its chain, the offset lands near −40 ps, and the QP-state loop (+5.0 ps in release 1.2) falls to about −15 ps, while the enable path, which already meets the macro's own enable setup, passes.
     - medium
     - The gate is sized for the pin (``ICGx8DC``, see G8), within the slew limit at every corner and inside the macros' clock-slew tables, and its delay counts in the pin's chain. Gating the QP-state read clocks was judged from the loop's slack and the achieved offsets with the gates placed and the tree built, and they stay free-running.
     - Sign-off slew and slack, the clock check's slew and the skew table, on the 2.0 layout; the gated trials in runs/power_recovery.rst
   * - G2
     - The power window was described as a phase in which both ports take a descriptor on every cycle, which never happens, since the block makes one grant a cycle for both ports together. A window that takes in idle cycles flatters the gated design by about 2 points of saving for every 10% of idle cycles, while the ungated baseline does not move.
     - medium
     - The window is fixed from a probe of the bench on the release 1.2 RTL: 7,504 to 10,504 ns, cycles 9,380 to 13,130, one descriptor a cycle (3,750 in 3,750). The baseline is measured on the release 1.2 layout in the same window, and the goal is set from it.
     - Sign-off power in the window on both layouts; the run record shows that the window holds on the final netlist
   * - G3
     - Spare flops with tied clocks were planned for later ECOs. A tied clock pin is an unclocked register pin to the timer's constraint check, and no exception covers it: about 30 to 40 such flops for a 20 um cluster pitch. Spare cells also sit badly with every cell serving the function.
     - medium
     - Spare cells are left out of this release.
     - None (not built)
   * - G4
     - The plan called the new layout a drop-in with nothing changed at the pins, and compared only the abstract's outline and pins. A rebuilt tree moves the insertion delay and every port's arc in the timing views and the integration constraints.
     - medium
     - The views and integration constraints are compared with release 1.2's, port by port, and every change is listed in the integration notes.
     - View check and the port-by-port comparison (runs/power_recovery.rst, Bawku-TG integration notes, Release 2.0)
   * - G5
     - The per-pin check of a gated clock would fire in reset and in scan shift, where the gates are held open.
     - low
     - The check counts the reset and ``scan_en`` as enables.
     - Bench runs with the assertions; ``make bench-bad`` (a gate held open fails on ``write_clock_gated``)
   * - G6
     - The baseline and the macro clock figures were taken loosely: the baseline must be the release 1.2 layout (the ECO build), judged by its own configuration, and the macro clock energy is 80.7 mW over 24 pins, not 82.6 mW, which included 1.8 mW of macro leakage. The saving rests on the kit's per-edge clock energy.
     - low
     - Stated so, and the macro power, the saving and the supply current are marked as estimates.
     - runs/power_recovery.rst

A second reader, with the requirements and the written specification only, worked the gates' timing, slew, reset, test and power cases through the section Macro clock gates and recomputed its figures from the kit's views. Hold at FF through the macros and into the enables, the resets and the first access after them, shift and capture, equivalence and the offset measurement held. The faults follow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G7
     - The gate's delay into 33 fF at SS is 42 to 45 ps, not 30, and its enable setup at SS is 85 to 92 ps, where a register needs 24. A QP-state read gate then stands about 117 ps ahead of the nominal latency, and an enable that meets the macro's own enable pin with 60 ps to spare misses the gate by 31 to 45 ps. The constraints' latency of −95 ps before the tree is 8 to 22 ps optimistic.
     - medium
     - The QP-state read clocks stay free-running (G1). Every other gate stands at the nominal latency less its own delay, and sign-off times each gate's enable setup at every corner.
     - Sign-off slack on the 2.0 layout; the enable slack at the gates in runs/power_recovery.rst
   * - G8
     - The slew figure left out the resistance of the wire from gate to pin. A north bank's clock pins lie at the die edge, 28 to 44 um from the channel's mouth, and the template's 44 um of M4 gives about 84 ps at SS and 70 ps at TT behind ``ICGx6p67DC``.
     - medium
     - ``ICGx8DC`` in place of ``ICGx6p67DC``. The trial with ``ICGx6p67DC`` measured 60.8 ps at SS at that template pin on the routed layout. The clock check now holds every gated macro clock pin to 60 ps at SS and FF, and fails on a copy with the gates made ``ICGx1``.
     - ``make check-clocks`` and ``check-clocks-bad``; sign-off's clock slew at TT
   * - G9
     - The kit has a simulation model of the gate at RVT only, and the assertion made no exception for the cycles before the synchronized reset is known, where the gate's output is unknown.
     - low
     - The four-state check takes an LVT model that instantiates the RVT one, and the bench's simulator takes kit cells from their Liberty. The assertions are disabled while the reset is unknown, and check from the second falling edge on.
     - ``make xcheck``; the bench with the assertions
   * - G10
     - The plan did not state the window, how it is taken, or an estimate. Outside the macro clock pins the window holds 52.95 mW; one grant a cycle runs 9 gated pin-cycles and 2 free ones (90 mW in all), and drained records add up to 13.45 mW a record a cycle (about 103 mW at the banks' accepted record rate), under the goal.
     - low
     - The window and the estimate are stated in the specification.
     - Sign-off power in the window; runs/power_recovery.rst

Findings of the project's own
-----------------------------

These were found by the protocol models, the bench, the first synthesis or runs of the bench at other clocks, after the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - A 1-block packet sits in the partner's buffer at a core reset, and an FCCL formed before the reset initializes the class: 4 blocks are sent against 3 free.
     - high
     - The hold-off covers the partner's load of the cleared FCTBS and the return of every FCCL formed before it.
     - ``link_credit.m`` (fails without the hold-off); ``resets`` (stale record during the hold-off)
   * - P2
     - A credit record drains through G1 while a grant of the same QP is in G1; the grant's G2 reads the old word and writes it back, and the credit is lost.
     - high
     - G2 takes the previous cycle's G2 write of the same QP, grant or drain, in place of the memory word.
     - ``pick_pipeline.m`` (fails without the forwarding); ``even_qp``
   * - P3
     - A BECN reload writes a lane, and the scan then returns the word read before that write and sets ``tz``: the QP is granted while its delay runs.
     - high
     - The scan ignores a lane written in the cycle before.
     - ``pick_pipeline.m`` (fails without the rule); ``paced``, ``becn``
   * - P4
     - Of four zero-delay QPs in one memory half, each with a BECN in one of two back-to-back cycles, one was granted again 5 to 7 cycles after its last grant, where the raised delay of 8 visits was due.
     - high
     - A BECN that finds its QP in G0 to G7 clears ``tz`` two cycles before the reload's freeze.
     - ``becn`` (failed before the fix)
   * - P5
     - A ring command's settle flag stayed high one cycle after the command, so every QP_STATE access reached the memory twice and could undo a charge made in between, and a QP_CONTROL write could re-enable a QP that its length error had just disabled.
     - high
     - The flag falls with the command's finish.
     - Found by reading a trace of the ``overflow`` run. No bench run was seen to fail on it, so the bench has no test that would catch its return.
   * - P6
     - A bank synthesized to about 32,000 cells against the plan's 10,000, so three banks exceed what sign-off fits on this machine in one level.
     - medium
     - The block is built with two banks, the grant rate unchanged.
     - runs/first_synthesis.rst
   * - P7
     - The bench of release 2.0 with core_clk at 0.75, 0.76 or 0.77 ns fails ``resets``: QP_STATE of QP 0x050 reads credit 77 and index 1 where the model expects 0. The block takes west records once its clearing sweep ends, a fixed number of core cycles after the reset, while the model dropped them until its own STATUS poll had seen ready. At a faster core the records that a core reset trial sends after its ring write arrive after the sweep. The interface manual gave only a bound (ready within 300 cycles), so neither could be judged exactly, and the bench's verdict depended on the clock ratio.
     - medium
     - The interface manual gives the exact cycles after a core reset (records from R + 258, link credit from R + ``holdoff``, ring commands by the core cycle of the ring edge that takes the last byte, three cycles free) and the clock limits. The model follows those cycles, and the bench's other ratio assumptions (ring alignment, reset offsets in ns, waits standing for core cycles) were removed. The block is unchanged.
     - ``resets`` at 0.75 ns with trials at each edge, the run list's clock relations (Bawku-TG specification, Verification), and seven bad cases of ``make bench-bad`` that move a reset rule by one cycle
   * - P8
     - A probe of the bench at core 0.75 ns, ring 12.37 ns and a ring phase of 0.05 ns failed the scheduling bound in ``workload``: credit records owed on port 0's even cycles took every cycle in which the bench's link partner could send link credit, and a class starved.
     - low
     - The bench's link partner sends a port's link-credit record ahead of owed credit after 512 cycles without one. This was a fault of the bench, not of the block.
     - Runs of the bench by hand at that relation; no run of the list changed
   * - P9
     - In ``saturate`` at core_clk 0.80 ns, ring_clk 12.37 ns and a first ring edge at 0.05 ns, QP 0x022 stays ready and is not granted for 1,227 cycles, against the interface manual's bound of 512 × ``NUM_BANKS`` (1,024). Bank 0's round of grants lasts 44 cycles, four withhold periods of 11, so the third pick of every visit to the group of QPs 32 to 47 falls where the even half is withheld, the odd QP 0x025 takes it, and the group's pointer never passes the even QP 0x026 to reach 0x022.
     - medium
     - Release 2.2 gives each memory half a round robin of its own, so a withhold never moves a pointer past a QP that it hid, and restates the bound in grants from picks in which the QP's half offers candidates (K1 to K5 below). Releases 2.0 and 2.1 carry the fault as an erratum (Bawku-TG integration notes).
     - ``make bench-relations`` (release 2.1 failed this run alone of 22, release 2.2 passes all), the pointer model, the pick's unit sweep, ``full_load`` and ``withhold``

Release 2.2 change
------------------

The fix of P9 was reviewed before its layout, on the requirements, the plan, the released pick and withhold RTL, the interface manual's bounds, the models and the ECO stage's record.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - K1
     - A burst of six credit records to other even QPs of bank 0, then one every two cycles, keeps the even half's table at its threshold, so the half is withheld in every pick while the stream lasts and a ready even QP waits without end under any pick rule. No bound in plain cycles can hold.
     - high
     - The bound is restated in grants of the QP's bank from picks in which its half offers candidates, 6n − 3 = 765 with n = 128 QPs in a half, with at most three grants of the other half in a row, reload slots not counted, and the bound in cycles given where no withhold or reload intervenes (Bawku-TG interface, Scheduling, Bounds). The released rule breaks it without limit.
     - Pointer model (``split_*`` proved, ``released_fixed_withhold`` fails); ``withhold`` run; the unit sweep's sustained cases
   * - K2
     - Holding the pointers at a QP that a withhold hid lets one zero-delay QP of the other half take every grant of the bank under a sustained withhold, and re-grants QPs that an older-pointer pick already took.
     - high
     - Not used. Each half has a round robin of its own, whose pointers move only on grants of that half, so a hidden QP is never passed and no hold is needed.
     - Pointer model ``hold_hidden`` (fails); bad case ``hold_hidden`` fails the unit sweep, ``full_load`` and ``withhold``
   * - K3
     - Clock relations only shift the withhold's phase, while the round's length follows the number of ready QPs, so a relation sweep cannot show the fault or its fix. No run filled the banks or sustained an on-demand withhold.
     - medium
     - A pointer model with ready bits, withholds, refusals, reloads and the other bank free; a unit sweep of the pick and grant arbiter over 1 to 256 ready QPs, every phase of the fixed withhold, a round of 44 cycles and sustained withholds; bench runs at full load and under a sustained withhold.
     - Pointer model; ``make pick-sweep``; ``full_load``, ``withhold``; the released pick fails all three (``make pick-sweep-bad``, ``make bench-relations-bad``)
   * - K4
     - A rule that needs P1's view cannot be built as an ECO: the ready nets start P1 at +24 ps, and copying their cones reached −151 ps in an earlier trial.
     - high
     - The pointer model shows that no rule kept to the released search holds a bound counted in the picks in which the QP's half offers candidates, whatever it is built from (Bawku-TG protocol models, Pick pointers). The search was changed in the sources, and release 2.2 is a new base layout at 0.8 ns with release 2.1's outline, pins and bumps, as release 2.0 was.
     - Pointer model ``hold_once`` (fails); the 2.2 layout's sign-off and its views compared with release 2.1's port by port
   * - K5
     - Relation runs that build the released RTL would fail once P9 left signoff/pending, so CI and ``make signoff`` would turn red.
     - medium
     - The sources hold the fix, so the relation runs and the unit sweep pass on them, and the released pick is a bad case that must fail.
     - ``make bench-relations``, ``make pick-sweep`` and ``make pick-sweep-bad`` in CI and ``make signoff``, and ``make bench-relations-bad`` in ``make signoff``

Release 2.3 change
------------------

The mends of release 2.3 (the drain rate of one half, the ring read cut by a core reset, the CCTI ticks during a sweep and the rich row of a half) were reviewed on the requirements, the specification and interface manual of release 2.2, and the changed RTL, before its last layout. Each finding was reproduced in the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - With every record booking a withheld cycle of its half, the workload ran at 999 grants per 1,000 cycles, and its sustained window lost one descriptor every 770 cycles (5 of 3,750), where a booked cycle of bank 0's even half met the fixed cycle of both odd halves and bank 1's even half had no ready QP.
     - high
     - A half's fixed cycle gives way to a cycle booked for the other half, so a bank with ready QPs in both halves keeps one half to grant, and a record that will merge into an entry books nothing. The workload is back at 1,000 per 1,000 cycles with 3,750 descriptors in the window, and the even-QP run at 649 per 1,000 cycles (636 in release 2.2, 455 with every record booking).
     - ``workload`` checks its rate and every cycle of the window; bad cases ``fixed_cycle_kept``, ``records_all_booked`` and ``fixed_cycle_kept_all_booked``
   * - S2
     - Eight credit records on port 0 and eight BECNs on port 1 in eight cycles, then a ninth BECN two cycles later, all for one half under a stream of its own grants: the drains took every credit entry first, and the ninth BECN found its table full.
     - high
     - The drain takes the BECN table first when, in the cycle before, it held more waiting entries than the credit table.
     - ``drain_rate`` pattern d; bad case ``drain_credit_first``
   * - S3
     - A BECN books a withheld cycle of its QP's half, so a zero-delay QP alone in its half is not granted in that cycle (t + 4 when nothing else is booked), where the manual said it could be granted in every cycle up to t + 5.
     - low
     - The manual names the BECN's own booked cycle as the exception (Bawku-TG interface, BECN).
     - The exact grant model in ``becn`` and ``rich_refresh``

Release 2.4 change
------------------

The mends of release 2.4 (the record whose entry an access clears before it arrives, and the extra credit row taken from a QP just given credit) were reviewed on the requirements and on the specification and interface manual as first written for release 2.4, with release 2.3's text beside them. The reviewer worked the cases by hand and on a cycle model of the manual's rules for one half of one bank, which is not part of the project.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - Credit records for QP X at t and t + 2 and a burst of eight records for eight other QPs of the half at t + 3 to t + 6, with grant cycle t + 3 the half's fixed one. X's second record merged in t + 1, the drain of the withheld slot in t + 4 cleared X's entry, and the second judgement booked from t + 7, one cycle after a record for a new QP would have. At the end of t + 9 the burst's last record found the table full and was dropped.
     - high
     - A record books in t + 1 whenever its half withholds grant cycle t + 1, since the drain of that slot passes over no QP. The second judgement is left to CCTI sweep steps and ring accesses.
     - ``record_renew``, the case of the finding at both halves, with the second record three cycles behind, with BECNs, and in rounds of 40 cycles; bad cases ``next_slot_merge`` and ``records_judged_once``
   * - T2
     - A QP enabled with zero delay and then given credit by a record drained before its first timer compare took no extra credit, since the row went only to a QP whose timer had expired. Its first three grants used its level of 3, and it lost grant cycles while it held seven credits.
     - high
     - A non-grant access takes the row for an enabled QP that the access leaves at zero delay, whose timer may still run. A holder keeps the row only while it can be granted in back-to-back cycles.
     - ``rich_drain``, the case of the finding at both halves. Its bad cases ``row_taker_expired`` and ``rich_row_2_3`` edited the row, which release 2.5 removes (Release 2.5 change)
   * - T3
     - "A cycle withheld for another reason counts as taken all the same" could mean that the booking is satisfied by that cycle or moved past it, and the two readings give different grant cycles.
     - low
     - The manual says that such a cycle is taken and the record withholds no further cycle, as the count of booked cycles does.
     - The exact grant model in ``rich_refresh``, ``drain_rate`` and ``record_renew``

Release 2.5 change
------------------

The mend of release 2.5 (a credit level of three bits for every QP in place of each memory half's extra credit row) was reviewed on the requirements and on the specification and interface manual as first written for release 2.5, with release 2.4's RTL beside them. The reviewer worked the cases by hand and ran probe tests in a copy of the bench, which are not part of the project. Of 880 directed cases of a zero-delay QP restarted by a record, alone or just after another QP of its half, none lost a grant cycle on the new RTL, and 366 did on release 2.4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - U1
     - A zero-delay QP with 60,000 credits, granted in every cycle that its half does not withhold, gets a QP_STATE write of credit 0. The write takes the half's fixed withheld cycle 3001 and reads the state in 3002, and its refresh reaches the pick of grant 3007. The grants of 3002 to 3006 were picked from the old level and are charged at credit 0. The specification said that no grant goes beyond the credit.
     - medium
     - No change of the RTL. The interface manual already counts every grant charged after such a write in the written credit, which saturates at 0, and release 2.4 gives the same grants. The specification now says that up to five grants picked before the write's refresh are charged against the written credit.
     - ``rich_refresh`` counts the grants after a write of credit 2 from the ring's answer alone. No run counts them from the write's slot (README, Known weaknesses)
   * - U2
     - The specification's pipeline table refreshed ``cl`` at G2, where its text and the RTL refresh it at G3, and it said that a credit record raises ``cl`` and that a QP with few credits has a level equal to its credit.
     - low
     - The table refreshes ``cl`` and ``zd`` at G3, a record raises ``cl`` at the access that takes it, and the level is the credit less the grants in flight.
     - Document only
   * - U3
     - The README, the integration notes and comments of the bench still described the extra credit row as current.
     - low
     - Updated for release 2.5.
     - Document only

The review also worked these cases, which held: the refresh of a grant in cycle g reaches the pick of the grant in g + 6, so the level carries six grants alone, and a QP with credit 6 ends exactly at g + 5; at the worst alignment the level at a pick is at least the refresh's level less three, above the three that the ``stays`` bit needs; the count of grants in flight at G2, G1 and G0 leaves reloads out; credit saturated at 15 only counts low; the ``ready`` and ``stays`` terms at two and three; a BECN meeting a run; reset; and QP_CONTROL reading 3 for levels 3 to 7. Drains, CCTI sweep steps and port changes that meet a run were worked by hand only. The review did not look at synthesis, timing, equivalence or the protocol models. The model of the pick pipeline (Bawku-TG protocol models) keeps the plan's two-bit level refreshed at G2 and was not run for release 2.5.
