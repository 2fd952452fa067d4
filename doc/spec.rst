Bawku-TG specification
======================

Bawku-TG schedules packet injection for two 400 Gb/s InfiniBand ports of a network test appliance. In every core clock cycle it grants one queue pair (QP) among those whose inter-packet-delay timer has run out, that hold end-to-end credit, and whose port and data VL hold link credit. Each grant becomes a 128-bit descriptor for the packet builder on the east side. The appliance's generator ASIC carries four copies of the block.

The core clock of 1.25 GHz is the clock of the ports' 640-bit MAC datapath. One 80-byte packet takes two cycles of one port's 400 Gb/s, so one grant per cycle, shared by the two ports, keeps both ports full with packets of 80 bytes and up.

The block is one flat ASAP7 level, signed off at SS (0.63 V, 100 C) in functional and scan shift modes. What is seen at its ports and registers is given in the Bawku-TG interface manual. This document gives how the block is built, and derives its sizes and margins.

Parameters
----------

=============== ======= ===========================================================================
Name            Value   Meaning
=============== ======= ===========================================================================
``NUM_BANKS``   2       Timer banks of 256 QPs each. The RTL builds at 2 to 10, with one grant per cycle at any count
=============== ======= ===========================================================================

The bank count sets the block's size. Eight banks were planned, and the count may be 3 to 10, chosen after the first synthesis to come nearest 80,000 cells, or lower where three banks exceed what sign-off fits on the machine. Synthesis gave about 32,000 cells per bank and 22,000 outside the banks, so three banks give 118,000 cells, more than the sign-off command fits on this machine in one level (about 110,000). The block is therefore built with two banks, 85,000 cells, 512 QPs and 14 macros. The record of this choice is in runs/ (first synthesis).

Data flow
---------

The block is organized as banks around a central arbiter.

* Each bank holds 256 QPs. Its pick logic keeps a few flops per QP and offers two candidates per cycle. Its timer memory holds each QP's expiry time, its two QP-state memories hold PSN, end-to-end credit, table index and packet length, and its template memory holds each QP's header template.
* The grant arbiter chooses one candidate per cycle among the banks and holds it in the grant register ``grant_q``.
* Per port, a link-credit tracker keeps the link credit of eight data VLs, a congestion unit holds the congestion control table (CCT), a descriptor builder merges and buffers descriptors and drives the east port, and an event receiver decodes the west records.
* The register-ring node on ring_clk passes commands to the core through a four-phase crossing.

Per-QP pick state
~~~~~~~~~~~~~~~~~

Each QP has these flops in its bank.

========= ===== ===================================================================================
Flop      Bits  Meaning
========= ===== ===================================================================================
``en``    1     QP enabled
``tz``    1     Timer expired
``cl``    3     Credit level: 0 to 6, or 7 for seven and more
``zd``    1     Next delay is zero: the table index lies below the port's first nonzero CCT entry
class     4     Port and VL
========= ===== ===================================================================================

A QP is ready when ``en`` and ``tz`` are set, ``cl`` is above 0, and its class and port are not masked. A grant lowers ``cl`` by one and clears ``tz`` unless ``zd`` is set, both from ``grant_q`` itself, so that the next cycle's pick sees them. When the charged credit returns from the state memory, ``cl`` is refreshed from it less the later grants of the QP still in flight. A credit record raises ``cl`` at the access that drains or merges it. ``zd`` is refreshed with every write of the table index, and reads as 0 while the QP has a pending BECN. Writing a nonzero delay to the QP's timer lane clears ``tz``.

``cl`` counts to 7 because the refresh comes late against a QP granted in every cycle. The refresh of a grant in cycle g sets ``cl`` at the end of cycle g + 3, and the first pick that it reaches makes the grant of cycle g + 6, so the QP's level must carry the grants of cycles g to g + 5 alone. A QP with six credits or more beyond the grants in flight therefore has level for every grant until its next refresh, and one with fewer has a level equal to its credit less those grants. The level belongs to the QP alone, so a zero-delay QP with credit stays ready for the next cycle whatever accesses of other QPs of its half come before or after its own (Bawku-TG interface, Cycle timing). Every access of the QP's state (grant, reload, drain, CCTI sweep step, ring read or write of QP_STATE, port change) refreshes ``cl`` in the same way, so a QP_STATE write that lowers the credit lowers the level from its refresh on. Up to five grants picked before that refresh reaches the pick are charged after the write, against the written credit, which saturates at 0 (Bawku-TG interface, Rules where requests meet). QP_CONTROL reads the level as 0 to 3, 3 for three and more.

Pick and grant
~~~~~~~~~~~~~~

P1 runs in each bank. The ready vector is masked by the class flags and the withholds, and the QP in ``grant_q`` is taken in its state after that grant. Each memory half (QP bit 0) has a round robin of its own over its 128 QPs, in 8 groups of 16 (QP bits 7:5) with a member pointer each and a group pointer for the half. Each half's search finds its first two ready QPs from its pointers. A register names the half that goes first, the one not granted last. Its first QP is the bank's first candidate, and its second the second, or the other half's first when it has only one. Each candidate is registered in ``cand`` at the bank's inner edge, with its class and a bit that says whether it stays ready after one more grant. A grant moves the pointers of its own half to the QP after it, so a withheld half, which offers no candidate, keeps its pointers, and none of its QPs is passed. The grant in ``grant_q`` moves the pointers at the end of G0, so the picks of the two cycles after a pick still use the pointers from before its grant.

P2 is central. For each bank it takes the first candidate, unless that is the QP in ``grant_q`` and does not stay ready, or its class or port is masked, in which case it takes the second. The QP in ``grant_q`` is never taken unless it stays ready. The class flags used here already count the reservation of ``grant_q``. A round robin among banks then loads ``grant_q``.

So a grant that ends a QP's eligibility, or its class's credit, takes effect in the next pick across all banks, and a QP with zero delay and enough credit can be granted in back-to-back cycles.

Three loops close in one or two cycles.

===== ============================================================== ====== ==========================
Loop  Path                                                           Cycles Balance
===== ============================================================== ====== ==========================
L1    ``grant_q``, P2, ``grant_q``                                   1      none
L2    ``grant_q``, P1, ``cand``, P2, ``grant_q``                     2      offset on ``cand``
L3    ``grant_q``, reservation add, class compare, class flags       1      none
===== ============================================================== ====== ==========================

Grant pipeline
~~~~~~~~~~~~~~

===== ======================================================================================================
Stage Work
===== ======================================================================================================
G0    ``grant_q`` holds the grant. The bank updates ``tz`` and ``cl``. The link-credit tracker reserves ``max_blocks``
G1    The bank registers the QP-state and template read addresses at the memories
G2    State word and template arrive. Pending BECN and credit entries, and the charged word of an earlier grant of the same QP, are merged in. The word is charged (PSN + 1, credit − 1) and written back in the same cycle. The tracker commits the packet's blocks and releases the reservation
G3    The port's CCT is read at the table index. ``cl`` and ``zd`` are refreshed
G4    The delay returns. A timer write stores expiry = visit + delay in the QP's lane. The descriptor fields go to the descriptor builder
===== ======================================================================================================

The descriptor reaches the port's builder at the end of G4 and appears at the east port four cycles later, so a grant's descriptor is seen 8 cycles after its grant when the skid buffer is empty. The charged credit and table index return to the pick flops at G3, net of the grants of the same QP in G2, G1 and G0. The timer write of a grant is made in the cycle after G4.

Link credit
~~~~~~~~~~~

Per class the tracker keeps FCCL, the committed total, the sent total and the reserved blocks. A grant's reservation lands at the end of G0, and the commit of its real blocks and the release of its reservation at the end of G3, because the state word reaches the tracker only then. So up to four reservations are in flight on one class, and a class needs FCCL headroom of five times ``max_blocks`` beyond the committed total to be granted in every cycle. The class flags are registered, and the flag after one more reservation serves the central pick when ``grant_q`` holds the same class.

A port masks its classes while fewer than 10 entries of its skid buffer are free. The count that the mask reads is one cycle old, and between that cycle and the skid write of the last grant that the mask lets through lie the pick register, G0 to G4 and the builder's merge register, so at most 8 more descriptors are written after a count of 10. The builder asserts in every simulation that no write meets a full buffer.

After a core reset every class is masked, and link-credit records are ignored until the port's hold-off count has run. The count covers the time for the partner to see the cleared blocks-sent totals and for every FCCL formed before then to arrive. The first record after it initializes the class. The link-credit model shows that a shorter hold-off lets a stale FCCL overdraw the partner's buffer.

Timer bank
~~~~~~~~~~

Each timer lane holds the visit number at which its QP's delay ends. A visit counter advances every 64 cycles. The bank reads one 64-bit word of four lanes per cycle, so each lane is read once per visit. In the cycle in which the word arrives, each lane is compared with the visit count, and a lane that is due or past (within half the 16-bit range) sets ``tz`` unless its QP is in the grant pipeline. The scan only reads, so the write port serves the reload of each grant, the BECN reload, ring accesses and the reset sweep. A delay is at most 2\ :sup:`15` − 1 visits.

QP state and events
~~~~~~~~~~~~~~~~~~~

The 64-bit state word holds PSN (24 bits), end-to-end credit (16), table index (9) and packet length (13). Even QPs are in one memory and odd QPs in the other. BECNs and credit records are written into pending tables in the bank, eight entries each, two cycles after the west input register. Every read of a QP's state adds and clears its pending entries, so a record needs a memory slot only to drain. Each half drains the QP of its lowest credit entry, or of its lowest BECN entry when it has no credit entry, and leaves out the entries that an access already in the pipeline clears at the end of that cycle (an access at G1 in cycle d clears them at the end of d + 1). In a slot that the half's withhold did not make, it also leaves out every QP with a record in the west input register or the decode register, since that record would reach the table as the drain clears the entry and need a withheld cycle of its own. So a half reaches its next entry in the cycle after a drain, and drains one entry in every slot that its grants, reloads and ring accesses leave free. A record that merges into an entry being cleared keeps the entry, and the next free slot drains it.

A memory half withholds its candidates in one cycle out of eleven (the even half at phase 0, the odd half at phase 5), and in further cycles while the bank's tables hold five or more entries and the half has one that no access clears at the end of that cycle, or while an operation (drain, CCTI sweep step, ring access) has waited four cycles. A template write or an enable that has waited four cycles withholds both halves, and a CCT ring access that has waited four cycles masks its port for one pick. Every credit or BECN record that will take a new entry also withholds one grant cycle of its QP's half. The event receiver passes each record's kind and QP from the west input register (t + 1), a cycle before the decoded record, and each bank counts the records of each half in a count of booked cycles. A record books nothing when the entry that it will merge into is sure to be held when it reaches the table: its QP has an entry of its kind, or a record of that kind two cycles ahead, that no access of this cycle clears, or a record of that kind one cycle ahead, no grant of the QP is in ``grant_q``, and the half's next slot is not that of a withheld cycle, whose drain passes over no QP. A sweep step or ring access in the next cycle can still clear that entry, so the bank judges the record again a cycle later, at the decode register, from the tables as the record will find them, and books its cycle then if it now takes a new entry or one being cleared. A booked cycle whose slot makes no drain, because a reload or ring access takes it, while the half still has an entry, is booked again. A half with a booked cycle, or a record arriving, withholds the pick of that cycle, which frees its memory slot four cycles after the pins, when the record's entry has been written. A half's fixed cycle gives way to a booked cycle of the other half, so that a bank with ready QPs in both halves keeps one half to grant, and the workload's sustained window keeps one grant per cycle. The drain takes the BECN table first when, in the cycle before, it held more waiting entries than the credit table, so that bursts of both kinds drain in turn. A single ready QP is therefore granted in ten cycles out of eleven, less one for each record of its half, and a bank with ready QPs in both halves in every cycle.

Records are registered at the west edge in the cycle after the pins (t + 1), decoded (t + 2), registered in each bank (t + 3) and written into the tables at the end of t + 3. A bank takes up to two records per cycle, one from each port. Each table holds eight entries and merges records for a QP that it already holds. The expiry scan ignores a lane that was written in the cycle before, since the word that it reads was fetched before the write (the pick-pipeline model's stale-scan counterexample). The word that any access writes in G2, the charged word of a grant or of a drain among them, is forwarded to the next G2 of the same QP in place of the memory word (the model's lost-update counterexample).

These rules give the rate that the interface manual allows a bank (Bawku-TG interface, West event ports). The slowest case has every record for QPs of one half, no ring access, and that half granted in every cycle, so that it drains only in withheld cycles. A record at the pins in cycle t books a withheld grant cycle from t + 4 on, whose slot at t + 5 or later drains one entry, and the half reaches a new entry in every slot. A burst of eight records at two per cycle from cycle t books eight cycles in a row from t + 4, so its first entry is cleared at the end of t + 6 and the eighth by the end of t + 13, while at most eight of its entries are held at once. Records that follow the burst at one every two cycles book cycles behind it, and each finds an entry free, since the table loses one entry per cycle until its bookings are served. Two records for one QP need one slot if the first one's entry is still held when the second arrives, and two slots if a drain clears it in between. A drain in a free slot passes over the QP, and only the drain of a withheld slot can clear it. The second record books in t + 1 whenever the slot of t + 2 is a withheld one, so it books as early as a record for a new QP would, and a burst that follows at the next cycle still finds the entries that the derivation above gives. A burst of eight leaves no spare entry, so a booking one cycle later than that drops the burst's last record. A reload or ring access that takes a booked slot books the cycle again, and the table threshold and the four-cycle wait add slots beyond the bookings.

Credit lost to the 65,535 ceiling is flagged in ERRORS bit 5 from version 2. Each pending credit entry has a flag, set at the end of t + 3 when a record merges into the entry, or two records share a new one, and the entry's sum passes 65,535. Each memory half registers the carry out of 16 bits of its G2 add of pending credit to the stored or forwarded credit, as it is, at the end of G2, and sets its flag at the end of G3 if the access was valid and was not a ring write of QP_STATE, which replaces the credit. Every other access of a half counts (grant, reload, drain, CCTI sweep step, ring read, port change). The reset sweep writes without a read, and a slot without pending credit has no carry. The flags of all banks are ORed into ERRORS in the next cycle, so a clip at a grant's slot is in ERRORS from g + 5, and a merge's from t + 5. The new registers sit on the plain core clock, with no clock gate and no scheduled offset.

The carry and each entry's saturation are nets that the RTL keeps by name, so that the ECO takes the flags from them with one load each and leaves the gates of the read, charge and write-back loop and of the pending table as they are. The loop's slack before and after the ECO is given in the run record (Bawku-TG runs, ECO: credit_clipped).

BECN timing
~~~~~~~~~~~

A BECN at the pins in cycle t is in its bank's table at the end of t + 3. Every grant of the QP with G0 at t + 2 or later reads its CCT at the raised index, since its state read at G2 merges the table. When the BECN reaches the bank and finds the QP anywhere in G0 to G7, ``tz`` is cleared at the end of t + 3, so that no grant made before the BECN can leave the QP ready beyond t + 5. For a grant with G0 in t − 4 to t + 1, whose CCT read may have come before, the bank freezes the QP at the end of t + 4 (``tz`` cleared, expiry scan blocked), and a reload enters ``grant_q`` at t + 5 in place of a grant. It reads the CCT at the raised index and writes the timer at t + 10. So the QP is held to its new delay from cycle t + 5. The specification gives 6 cycles for the new delay. The hold takes effect within them, and the timer word itself is written four cycles later, which the held QP cannot observe. Each such reload costs the block one grant cycle.

Congestion control
~~~~~~~~~~~~~~~~~~

Each port's CCT holds 512 entries of 16 bits, four to a memory word. A BECN raises the QP's table index by ``ccti_increase`` up to ``ccti_limit``. The congestion unit ticks every ``ccti_timer`` visits, and sweeps through the state memories apply the ticks. Each half of each bank keeps a sweep pointer, and for each port a running flag, the row at which the port's sweep began, the ticks that the running sweep applies and a count of the ticks that have come since it began. A tick that finds no sweep of its port running starts one at the half's pointer, which applies that tick. A step reads one QP's state in a slot that no grant, reload, drain or ring access of the half takes, and lowers the index of a QP of a sweeping port by that port's ticks, not below ``ccti_min``. An index at or below ``ccti_min`` is left as it is. When the pointer comes back to the row at which the sweep began, the next sweep begins there with the ticks counted meanwhile, so no tick is lost. A sweep takes at least 128 cycles, and an index lags its ticks by at most the ticks of two sweeps. The count saturates at 511, which takes any index to ``ccti_min``. Stopping the timer stops the ticks, and those already counted are still applied. A step merges no pending BECN of its QP, so that its G2 lowers the stored index without the raise ahead of it. The BECN stays pending for a later access, and the step clears the QP's ``zd`` as a BECN arriving at G2 does. The congestion unit tracks the first nonzero CCT entry, from which each QP's ``zd`` is derived.

East side
~~~~~~~~~

The descriptor builder merges template, PSN, length, QP number and VL into 128 bits and writes the skid buffer of 64 entries, held in two 64 × 64 memories. The read side feeds the east port registers. The stall input is registered at the edge.

Ring node and crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring node runs on ring_clk. A command (operation, address and data) is held in ring-side flops and passed to the core by a four-phase request and acknowledge, each synchronized into the other domain by two flops.

The core side writes its reply words (status and read data) when it finishes a command and holds them while the acknowledge is up. They have no reset. The ring side sees a core reset two ring cycles after the pin, and may still take the words on an acknowledge from before the reset, so a core reset must leave them as the finished command wrote them. A command in the crossing when the core reset comes is therefore answered ``not ready``, or ``done`` with its result if the core had finished it. The words are written before the first acknowledge, so their value before the first command is never sent.

Memories
--------

=============== ====== ============= ====================== ================================== ==========
Use             Per    Count (NB 2)  Macro                  Organization                       Clocks
=============== ====== ============= ====================== ================================== ==========
Timers          bank   2             ``fakeregfile_64x64``  64 words of four 16-bit expiries   read, write
QP state        bank   4             ``fakeregfile_128x64`` 128 QPs each, split by QP bit 0    read, write
Templates       bank   2             ``fakeram_256x64``     one 64-bit template per QP         one
CCT             port   2             ``fakeram7_128x64``    512 entries of 16 bits             one
Skid buffer     port   4             ``fakeregfile_64x64``  64 descriptors, low and high half  read, write
=============== ====== ============= ====================== ================================== ==========

There are 4 × ``NUM_BANKS`` + 6 macros, 14 at two banks and 38 at the planned eight. The kit ships their abstracts and typical timing views only, so sign-off derates the macros by 10%, and every figure that rests on them is an estimate. Clock to read data is 218 ps (240 ps derated), and setup and hold are 50 ps. All signal pins lie on one vertical edge, on M4. The macros block M1 to M4 and leave M5 to M7 free above them.

Floorplan
---------

The die is sized from the synthesized cell area and the macros at 62% starting utilization, as a 1.6 : 1 rectangle with the long side east to west, and snapped up to the row and track grid.

============ ===================== ============ ========================
NUM_BANKS    Die (um)              Macros       Utilization at start
============ ===================== ============ ========================
2            203.904 × 127.440     14           60.1%
3            238.464 × 149.040     18           60.2%
8            362.880 × 226.800     38           61.0%
10           400.896 × 250.560     46           61.9%
============ ===================== ============ ========================

Banks 0 to ⌈NB/2⌉ − 1 lie along the north edge and the rest along the south edge, each as one tier of four macros flush with the edge. The macros stand in back-to-back pairs, an MY macro left of an R0 macro, so that the two pin edges face one channel between them. A bank's macros are 41.8 um wide. A macro has 208 (64 × 64 register file) to 212 (128 × 64) signal pins on M4 along one 28 to 42 um edge, and the channel is sized from that pin count to 12 to 13.2 um. The macros block M1 to M4 only, so the wires leave the channel on M5 to M7 over the macros. A row that leaves room spreads its pairs with equal gaps, so that at two banks each bank's ``cand`` registers stand within about 46 um of the arbiter in the centre band. Full rows at eight and ten banks are packed and centred. At ten banks five banks and their channels fit the 401 um edge.

The grant arbiter, the link-credit trackers and the congestion logic take the centre band. Each port's skid pair stands on the east edge with its port's pins beside it, and the CCTs lie between the skid pairs and the centre. The event receivers and blocks-sent registers lie on the west edge, and the ring node, clocks, resets and test pins on the south edge. Every port register is held to a 6 um strip along its edge, so that the wire to its pin stays out of the port budget. Macros are R0 or MY only, and signals route on M1 to M7.

Pins
~~~~

Every signal pin has a fixed place, set by ``flow/pins.tcl`` from the floorplan and held there by the floorplan check. The chip connects four copies to their packet builders and receive MACs over buses routed as ordered runs, and plans its channels against these positions, so they must not move from one build to the next.

Pins on the east and west edges are on M4 and those on the south edge on M5, the lowest horizontal and vertical layers above the macros' pin layer that the chip can route to the edge of every copy. Each pin is 0.024 um wide and 0.084 um deep and stands on a routing track (0.048 um pitch on both layers). Within a group the pins stand every second track, 0.096 um apart, so that a wire of minimum width and spacing reaches each pin on its own layer with a free track beside it.

A group is the set of signals of one port, in the order of the table below: from south to north on the east and west edges and from west to east on the south edge. Each bus is one unbroken run in bit order with bit 0 first, and the single-bit pins stand at the north or east end of their group, after the buses. The unread bits of ``west*_event`` keep their places in the run. Neighbouring groups stand at least 10 tracks (0.48 um) apart, from pin centre to pin centre. That is the least gap that a pair of M5 supply straps leaves between pins on the south edge: the pair is 0.312 um wide, and each pin keeps 0.072 um from a strap, the spacing that M5 needs beside a wire wider than 0.025 um. The east and west edges keep the same gap, so that a group boundary reads alike on every edge.

============ ============================================================ ====== ===============================================
Edge         Group, in order                                              Pins   Placed
============ ============================================================ ====== ===============================================
east         ``east1_desc[0:127]``, ``east1_valid``, ``east1_stall``       130    ending at the last track that is 1 um below the port 1 skid pair
east         ``east0_desc[0:127]``, ``east0_valid``, ``east0_stall``       130    starting at the first track that is 1 um above the port 0 skid pair
west         ``west1_blocks_sent[0:95]``, ``west1_event[0:63]``,           161    ending 5 tracks below the M4 track nearest the die's centre line
             ``west1_event_valid``
west         ``west0_blocks_sent[0:95]``, ``west0_event[0:63]``,           161    starting 5 tracks above that track
             ``west0_event_valid``
south        ``scan_in[0:15]``                                            16     3 windows west of the clock window
south        ``scan_out[0:15]``                                           16     2 windows west of the clock window
south        ``test_mode``, ``scan_en``                                   2      1 window west of the clock window
south        ``core_clk``, ``scan_clk``, ``ring_clk``, each a group         3      the clock window, ``scan_clk`` at its centre
south        ``core_rst_n``, ``ring_rst_n``                               2      1 window east of the clock window
south        ``ring_in_data[0:7]``, ``ring_in_strobe``                     9      2 windows east of the clock window
south        ``ring_out_data[0:7]``, ``ring_out_strobe``                   9      3 windows east of the clock window
============ ============================================================ ====== ===============================================

East. The descriptor leaves its skid pair through the channel between the two macros and reaches the port registers, which are held to the 6 um strip on the east edge outside the skid pairs. Each port's group stands beside its own skid pair, on the side away from the other port, so that the registers of one port stay in one strip box: port 0 from 93.708 to 106.092 um, port 1 from 21.276 to 33.660 um at two banks. Each group takes 12.4 um of the 33.7 um strip box on its side. The skid macros' read data pins lie in the lowest 6 um of each macro, so port 1's read data is next to its box, while port 0's runs 22 to 35 um north through the channel to reach its own. That costs port 0 about 20 ps of the east output budget, which has more than 80 ps to spare at placement (run record Pin plan).

West. The event records go from the west input registers to the pending tables of every bank and to the port's link-credit tracker, and the blocks-sent totals come from the tracker. The trackers lie in the centre band, and the banks north and south of it, so the west groups stand about the die's centre line, port 0 north of port 1 as on the east edge. At two banks they take 48.108 to 63.468 um (port 1) and 63.948 to 79.308 um (port 0), all inside the 70 um stretch between the timer macros at the west end of the bank rows. Each port's 161 scan flops, their input or output buffers and a hold cell on each input fill about 80% of the 92 um2 of strip beside its group, so at the placement density some registers stand up to about 4 um beyond the ends of their group.

South. The M5 straps of the core grid stand in VDD and VSS pairs every 2.7 um, one of each pair reaching the south edge and the other stopping 0.25 um from it, so that edge is divided into windows of about 2.4 um between pairs, each holding 23 pin places at 0.072 um from the straps. Every south group lies inside one window, so that no strap breaks a run, and over rows, so that its buffers and registers can stand behind it. The clock window is the window over rows nearest the die's vertical centre line, because the core tree spreads from there to every quadrant alike. At two banks the rows along the south edge run between the bank 1 template and state macros (72.5 to 138.9 um), and the clock window is 100.45 to 102.84 um. At eight and ten banks the packed south row leaves no rows at the centre line, and the floorplan would have to split that row there, leaving at least 21.3 um for the seven south windows. That is not built, and the pin script stops when the nearest window lies more than one strap pitch from the centre line. The placer puts the ring node east of the clock window, between the ring groups and the bank 1 state macros (105 to 135 um at two banks).

Clocks. Each clock pin is a group of its own and stands where its tree's root is: ``core_clk`` and ``ring_clk`` beside their clock muxes, ``scan_clk`` between them, because it feeds both muxes. Each clock's input buffer stands at its pin and each mux two rows above its buffers, and both are held there while the trees are built, so the tree starts at the pin. The chip routes a 1.25 GHz clock shielded, at twice the minimum width and spacing. On M5 the next width that the kit allows above 0.024 um is 0.12 um, and beside it the spacing is 0.072 um. With the clock's edge 0.06 um from its centre, the shield of minimum width stands on the third track (0.144 um), and the nearest other wire, at minimum spacing beyond the shield, on the fourth. Each clock pin therefore keeps at least 3 free tracks on each side. The clock pins keep 9, since they stand 10 tracks apart and 10 tracks from any other group.

Mirrored copies. A copy placed MX has its east and west runs reading from north to south, bit 0 at the north end and the single-bit pins at the south end of each group, and its south groups on the north edge in the same west to east order. The chip connects an MX copy to partners whose own pins are mirrored the same way, so that each bus runs straight without crossing itself. A copy in R0 and a copy in MX never share a partner's bus.

Power grid
----------

The chip feeds the block through a bump array over it, with a pitch of 25.92 um in both directions. The VSS bumps stand at (6.48 + 25.92 i, 6.48 + 25.92 j) um from the block's origin and the VDD bumps half a pitch further in x and in y, so that each rail has 40 bumps (8 × 5). Chip integration places the block so that these sites fall on its bump grid. A bump's pad is 10 um square and lands on every M9 strap of its net under it. The M9 straps are the block's supply pins.

The grid is sized for the power that sign-off measured on the sustained workload at TT (0.7 V): 128.9 mW, of which 103.4 mW are the macros and 25.5 mW the standard cells (runs/first_signoff.rst, sixth run). Sign-off takes each macro's power as its view's clock-pin energy at 1.25 GHz plus the macro figure of the specification, which gives 8.46 mW for a two-clock macro and 4.70 mW for a single-port macro, against the 1.6 and 1.2 mW stated. The grid is sized for the larger figures. That is 184 mA per rail, 4.6 mA per bump on average, and 12.1 mA for a 64 × 64 register file on its 8.4 × 28 um footprint. The four skid macros stand side by side on the east edge, so the bumps near them carry several times the average.

Static drop is held within 2% of the supply, 14 mV, from the bump pads to the pins of the cells and macros. Package and bump resistance are the chip's. Of the 14 mV, 5 mV are given to the mesh (pad, M9 and M8), 6 mV to the straps and vias below it, and 3 mV are kept for the change of placement between runs.

====== =========== ======== =============== ==============================================
Layer  Direction   Width    Pitch per net   Role
====== =========== ======== =============== ==============================================
M1, M2 horizontal  0.018 um 0.54 um         Rails along the rows
M5     vertical    0.12 um  2.7 um          Straps over the rows
M6     horizontal  0.288 um 5.4 um          Straps, also over the macros
M7     vertical    0.544 um 6.48 um         Straps under the M9 strap of the same net
M8     horizontal  2.0 um   6.48 um         Mesh
M9     vertical    2.0 um   6.48 um         Mesh, bump landing and supply pins
====== =========== ======== =============== ==============================================

M8 and M9 are at the kit's largest width, with 1.24 um between the VDD and the VSS strap, above the 1 um that wide metal needs, so each net covers 31% of each layer. With the sheet resistance of 0.4 ohm per square that sign-off assigns to both, each net's mesh acts as a sheet of 1.3 ohm per square in each direction. A bump feeding its 25.92 um cell of such a sheet through a 10 um pad drops about 1 mV at the average current and 3 mV where the skid macros raise it. Each crossing of M8 and M9 of one net has 17 × 18 cuts, 0.02 ohm.

Each M7 strap lies under the M9 strap of its net, so that M7, M8 and M9 meet in one stack at every M8 crossing, with 26 × 7 V7 cuts (0.05 ohm). M7 joins every M6 strap it crosses with 4 × 7 V6 cuts. The straps of M7 take about 21% of its tracks, which the signals can spare, because they use 17% of M7. M5 at 2.7 um brings every point of a rail within 1.35 um of a stack of V2 to V4 cuts, which halves the rail's share of the drop against 5.4 um.

Every macro has its own grid of M5 straps every 1.08 um over its M4 supply pins, joined to the M6 straps that cross it. The 64 × 64 register files, which draw the most current for their size, also get M6 straps every 1.536 um, joined to the M7 straps above. The core straps end at a macro's edge, except on its pin edge, where a 1 um halo keeps M5 clear of the pins' wires. M6 at that density over every macro blocked the wires that leave the pin channels over the macros: global routing then found 1,267 gcell edges over capacity in the column of the state, CCT and skid macros, against 305 with the register files alone.

The router's static drop analysis of this grid, on the sixth run's placement with the instance powers of sign-off's power check, gives 6.6 mV (0.94%) on VDD and 7.3 mV (1.04%) on VSS, worst at the port 1 skid macros. Fed over every M9 strap instead of the bumps, it gives 0.58% and 0.52%, so the mesh takes a little under half of the drop (runs/power_grid.rst). Sign-off is fed at the same bump pads (signoff/bawku_tg.bumps.toml, written by scripts/bump_sources.py from the floorplan's M9 straps), and reads 0.92% on VDD and on VSS on the closure layout and on the release 1.1 layout (run record Release 1.1).

Clocks and resets
-----------------

=========== ======== ================================================= =====================
Clock       Period   Source                                            Modes
=========== ======== ================================================= =====================
core_clk    0.8 ns   Appliance PLL                                     functional
ring_clk    8 ns     Management ring, asynchronous to core_clk         functional
scan_clk    10 ns    Tester                                            shift
=========== ======== ================================================= =====================

core_clk and ring_clk each pass a clock mux that selects scan_clk when ``test_mode`` is 1. Registers with a common enable are clock-gated, every macro clock pin except the timers' and QP-state memories' read clocks has a clock gate of its own (Macro clock gates), and every clock gate takes ``scan_en`` on its test enable and is held open during reset.

Each reset pin is synchronized into both domains by two flops, and the registers use the synchronized resets synchronously, because no ASAP7 scan flop has an asynchronous reset. The two sides of the ring crossing are held in reset while either reset is asserted.

Each reset alone
~~~~~~~~~~~~~~~~

A core reset alone clears the whole core: every QP is disabled, every class is masked, the east ports present nothing, west records are ignored, and the blocks-sent totals read 0. The core side of the ring crossing is held, and the ring node answers every command except ID and STATUS with ``not ready`` until the core has cleared its memories. A command caught in the crossing is answered ``not ready``, or ``done`` with its result if the core had finished it (Ring node and crossing), and its effect, if any, is cleared by the memory sweep.

A ring reset alone clears the ring node and holds both sides of the crossing. Grants, records and descriptors go on unchanged. A frame being received or sent is lost without a response. A command already passed to the core is carried out there once, and a command whose frame was incomplete is not carried out.

Reset lengths
~~~~~~~~~~~~~

The core reset must reach the ring side of the crossing, which samples it on ring_clk. Two synchronizer stages and one cycle for the crossing's flops take three ring cycles, and one more covers the phase of an asynchronous edge, so both resets are specified at 4 ring cycles (32 ns, 40 core cycles). The core side needs only two core cycles of that.

After the core reset the sweep writes every word of the timer, state and template memories and of the CCTs once, which takes 256 cycles (the template memory's depth). Two synchronizer cycles and a few cycles of pipeline come on top, so STATUS.ready is specified at 300 core cycles.

Scheduled skew
--------------

Three groups of clock sinks run at a planned offset from the nominal latency. Everything else, the port registers of every edge among it, stays at the nominal latency.

=============== ================================= ========= ========= =============================================
Group           Members                           Plan SS   Plan FF   Path served
=============== ================================= ========= ========= =============================================
``cand``        Bank candidate registers          +60 ps    +33 ps    P1, bank pick (L2)
``timer_read``  Timer memories' read clock        −60 ps    −33 ps    Timer read, expiry test, ``tz``
``state_read``  QP-state memories' read clock     −60 ps    −33 ps    State read, charge, write-back
=============== ================================= ========= ========= =============================================

Buffer delay at FF is 0.51 to 0.58 of that at SS in this kit, so each FF plan is 0.55 of its SS plan. Each offset must land within 15 ps of its plan at both corners, and none beyond 120 ps. Hold repair at FF uses the FF figures.

The nominal latency is held to about 300 ps, so that the late group stays under the 380 ps insertion limit. The tree is built with the macros' clock pins off the macro tree, each offset group on leaf nets of its own, and the offsets set by buffers inserted after the tree and then measured.

The tree is built in these steps:

1. The macros' clock pins, and for a gated pin its gate's clock input, are disconnected, and the tree builder builds the core and ring trees over the registers and the registers' clock gates alone, with no copies of clock gates. Each macro's gates are placed at the macro.
2. The nominal latency is measured as the mean late arrival over the core registers without an offset.
3. Each bank's ``cand`` registers, and each macro clock pin (by its gate's clock input where it is gated), are hung on a buffer below the tree net whose arrival brings them nearest to their target, measured at the macro pin (nominal latency plus the planned SS offset; the target of a macro pin outside the groups is the nominal latency). The first buffer stands at the tree net's driver, so that the wire to the pins loads the new buffer and not the tree above it, and the chain has a buffer for every 40 um of the way. A result early by more than a buffer gets another buffer in the chain, and a smaller error moves the chain to another tree net. Only the early groups may hang on the clock mux's own net, because each load there delays the whole tree.
4. The ring tree gets delay buffers at its root until its registers arrive at the core tree's nominal latency, because in shift scan_clk drives both trees and the crossings between them are then timed on one clock.
5. Every group is tuned once more against the nominal latency as it then stands, and the offset buffers are marked dont_touch.

Routing moves the offsets away from the tree step's placement estimates, so the ECO stage trims each offset chain on the extracted parasitics before its repair rounds. A chain's buffers take other sizes and thresholds until its mean late arrival lies nearest its plan at both corners, against the nominal latency as the clock check measures it, and a chain within 3 ps at both corners is left as it is. A first buffer on a net that also drives buffers of the tree changes only its threshold, so that the tree keeps its wires. No change may raise a chain's slew above the worst clock-pin slew of the tree, or take the setup slack of the paths that its sinks launch or capture below the ECO's setup margin of 5 ps, or below where it stood if that was less. The trim adds and removes no buffers, so a chain that hangs on the clock mux's net cannot be made earlier than the tree step left it.

The offsets are measured again on the routed and extracted layout at SS and FF by ``make check-clocks``, which writes the skew table.

Macro clock gates
-----------------

A macro's view charges 1.345 pJ on each edge of each clock pin, whatever its enables, so a clock pin that runs on every cycle costs 3.36 mW at 1.25 GHz. The 24 clock pins of the 14 macros came to 80.7 mW of the 129.2 mW that sign-off measured over the whole workload run of release 1.2. These figures rest on the kit's typical-only macro views and are estimates. Each clock pin that can idle therefore runs only on the cycles with an access on that pin.

=============== ========== ==================================================================== ==========
Macro           Pin        Access that runs the pin                                             Gated
=============== ========== ==================================================================== ==========
Timers          read       every cycle outside the reset sweep                                  no
Timers          write      G4 reload, enable over the ring, reset sweep                         yes
QP state        read       G1 access of the half: grant, reload, drain, sweep step, ring        no
QP state        write      G2 write-back of the half, reset sweep                               yes
Templates       clock      grant read at G1, ring access, reset sweep                           yes
CCT             clock      G3 table read, ring access, reset sweep                              yes
Skid buffer     read       descriptor read towards the east port registers                      yes
Skid buffer     write      merged descriptor written                                            yes
=============== ========== ==================================================================== ==========

The timers' scan reads a word on every cycle, so their read clocks gain nothing from a gate. The QP-state read clocks carry the ``state_read`` offset into the QP-state loop, the block's worst path, and stay free-running for that reason. With their gates placed and the tree built, the gate's delay of about 35 ps at SS left the bank 0 read clocks, which hang on the clock mux's own net 150 um away, 13 to 22 ps short of their offset at the tree step, and the loop 4.5 ps short at SS in the flow's timer. A tree late enough for those chains put the insertion delay at 377 ps, 3 ps inside its limit, and moved the registers' mean clock arrival, and with it every port's timing arc, by about 22 ps (runs/power_recovery.rst). Their idle cycles in the sustained window cost about 7 mW, which the power goal allows.

Each gated pin has its own integrated clock gate, ``ICGx8DC`` (LVT), inside the memory's wrapper (``macro_clock_gate``). Its enable is the macro's own enable for that pin, ORed with the synchronized core reset, and its test enable is ``scan_en``. So the gates are held open during a core reset, and in scan shift, where every macro is clocked by scan_clk as before. A ring reset alone leaves them as they are. In capture (``test_mode`` at 1 and ``scan_en`` at 0) they follow their enables. The enables come from registers, so the gate latches the same value that the macro samples at its edge. The reset sweep starts with the reset, so the first access after reset finds its gate enabled like any other.

A macro clock pin loads its driver with 25 fF, and the wire from a gate at its macro adds up to about 8 fF, through up to 45 um of the pin channel where the clock pin lies at the channel's closed end. ``ICGx1`` would give that load a slew of about 180 ps at TT against the clock slew limit of 60 ps, and ``ICGx6p67DC`` gave 61 ps at SS on the longest channel wire. ``ICGx8DC`` stays under 60 ps at every corner, inside the 9 to 227 ps of the macros' clock-slew tables, with no buffer after it. The clock check holds every gated macro clock pin's slew to 60 ps at SS and FF, and sign-off's clock check holds every clock pin to 60 ps at TT.

Each gate stands at its macro, at the nearest point outside every macro's halo from its clock pin: at the mouth of the pin channel, or beside the pin edge for the CCTs. The tree step holds the gate there and hangs the gate's clock input on its own chain, tuned so that the macro pin, after the gate, reaches the nominal latency. The gate's delay is thus part of the chain. No gated pin belongs to an offset group.

The gate samples its enable at its own clock pin, a gate delay ahead of the macro pin, and its setup at SS is larger than a register's, so each enable has less of the cycle than the macro's own enable pin. Sign-off times every gate's enable at every corner. Hold into the enables is eased by the same early clock. The macros' data pins keep their checks against the macro pins, so hold at FF through the macros is as before.

Each gated pin has an RTL assertion in its wrapper (``read_clock_gated``, ``write_clock_gated``, ``clock_gated``): at every falling edge, the gated clock was high exactly when the enable, the reset or ``scan_en`` was high before the rising edge. The testbench runs with them. Sign-off's mutant runs simulate a netlist without the assertions, so a mutant that only the assertions see stays a survivor there. Equivalence checking compares each gate as a kit cell at its pins and its enable as logic, with the macros compared at their pins. Glitches on the gated clocks are not checked there, and the gate's latch keeps its output free of them. The four-state check after reset runs with the gates' cell model.

Power is judged in the sustained phase of the workload run, from 7,504 to 10,504 ns (core cycles 9,380 to 13,130), in which the two ports together take exactly one descriptor a cycle and no class is held off. Release 1.2 draws 133.65 mW there. The goal is 80% of that, 106.9 mW. One grant a cycle runs about seven gated pin-cycles, besides the six free-running read clocks, so the macro clock energy falls from 80.7 mW to about 45 mW, and the block to about 100 mW before the gates' own power.

Timing budget at SS
-------------------

======================================== ========
Item                                     ps
======================================== ========
Period                                   800
Setup uncertainty                        −24
LVT scan flop clock to output            −73
Flop setup                               −24
OCV, 5% of data path and unshared clock  −80
Logic and wire in a plain stage          about 600
======================================== ========

About 25 gate levels fit in a plain stage. A memory read gives its data 240 ps after the clock (derated), which leaves about 430 ps before a flop and about 400 ps before another memory's input. The early read clocks of ``timer_read`` and ``state_read`` add 60 ps to the paths out of those memories. Wire with repeaters costs about 70 ps per 100 um. With ``cand`` at the bank's inner edge, P1 carries the outbound wire of ``grant_q`` and of the class flags, and P2 carries the return of the candidates. SLVT cells are used on P1, L1 and L3, and their share of all cells is reported on every run.

Test
----

Full scan. Flops are swapped to scan flops after the floorplan and stitched by location after global placement, into 15 core_clk chains and one ring_clk chain, ordered within each offset group. In shift mode both clock muxes select scan_clk, and ``test_mode`` and the scan flops' SE pins are 1 by case analysis. ``scan_en`` itself is only bounded, because held at 1 on the clock gates' test enables it makes OpenSTA with the kit's Liberty drop the clock through every gate.

Verification
------------

The reference model in ``model/`` gives the block's behaviour at its ports. The self-checking testbench in ``tb/`` is written from the interface manual. Two Murphi models check the link-credit exchange and the pick and grant pipeline, and a pointer model proves the scheduling bound of the pick's round robins at reduced size (Bawku-TG protocol models).

A unit testbench of two banks' picks and the grant arbiter (``tests/pick``, ``make pick-sweep``) drives the per-QP state and the withhold flags directly. It sweeps 1 to 256 ready QPs per bank in one half or both, with the other bank idle or busy, at each of the eleven phases of the fixed withhold, with zero-delay QPs and QPs that wait for their timer, reload slots and refusals at P2, a round of 44 cycles that locks to the withhold, and sustained and burst withholds of either half. It checks every QP's count against the bound (Bawku-TG interface, Scheduling, Bounds), the other half's grants in a row, and that no QP is granted while it is not ready or its half is withheld. ``make pick-sweep-bad`` shows that the released pick and a pick that holds its pointers at a hidden QP fail it.

Because ring_clk is asynchronous to core_clk, the bench's verdict must not depend on their ratio or phase. The model decides every outcome after a reset by the cycles that the interface manual gives (Resets), counted from the reset's end, and accepts either outcome only in the ring cycles that the manual leaves free, after which it follows the one that the block showed. Each run sets its own clocks, and the run list covers these relations:

=============================== ============ ============ ==================== =====================================
Runs                            core_clk     ring_clk     First ring edge      Purpose
=============================== ============ ============ ==================== =====================================
``workload``, ``zero_delay``,   0.80 ns      7.99 ns      1.234 ns             The nominal relation, and the power
``random_start+even_qp``,                                                      window of the workload run
``stall+clip``, ``overflow``
``resets``                      0.75 ns      7.99 ns      1.234 ns             Every reset rule at a faster core
``paced``                       0.75 ns      7.99 ns      2.63 ns              Timer spacing at a faster core
``becn``, ``credit``,           0.80 ns      7.99 ns      0.217, 3.3 and       Other phases of the ring clock
``saturate``                                              4.871 ns
``ring``                        0.80 ns      8.37 ns      6.05 ns              A slower ring clock
``scan_mode``, ``full_load``,   10 ns        10 ns        with the core clock  Test mode, scan_clk through both
``withhold``                                                                   clock muxes, and ring commands at the
                                                                               core's rate for the pick's runs
=============================== ============ ============ ==================== =====================================

The runs at 0.75 ns check function only, since the block is timed at 0.8 ns. A core period of 0.75 ns against a ring period of 7.99 ns repeats its phase every 75 ring cycles, and 0.80 ns every 80. A relation within the manual's limits (Bawku-TG interface, Ports) needs no change to the bench.

Scheduling bound
~~~~~~~~~~~~~~~~

The bench checks the interface manual's scheduling bound (Bawku-TG interface, Scheduling, Bounds) for every QP of every bank in every run. The bound counts picks by the withhold flags, which the ports do not show, so a monitor is bound into each bank's pick and reads the pick's own signals and the class flags of the grant arbiter. Sign-off's bench must not reach inside the design, so the monitor is left out of the bench that sign-off runs, and the project's own build of the bench (``make bench-relations``) binds it and runs every run of the list, as sign-off runs it, and every run at two more clock relations.

=============================== ==========================================================================
Signals                         Use
=============================== ==========================================================================
``en``, ``tz``, ``cl``, the     The QP is ready apart from the withhold while ``en`` and ``tz`` are set,
``tz`` clear, the QP's class,   ``cl`` is above 0, its ``tz`` is not being cleared, and its class is
the grant arbiter's class       granted by the flags of the pick's P2, one cycle after the pick. The
flags (``ok_now``)              QP's registered class flag lags those flags by a cycle
``withhold_even``,              Registered as the pick registers them, they give the picks in which each
``withhold_odd``                half offers candidates
``ready``, ``grant_q`` decode   The pick's own ready vector, against which the registered flags are
                                checked for every QP outside ``grant_q``
``grant_hit``, ``grant_qp``     A grant of the bank, which comes from the pick two cycles before. A
                                reload in ``grant_q`` is no grant of a pick
=============================== ==========================================================================

A QP's wait opens in the first pick in which it is ready apart from the withhold, and ends at its grant or in the first pick in which it is not ready. The monitor keeps each pick's ready vector and withhold flags for two cycles, so that the grant in ``grant_q`` in cycle g is taken with the pick of cycle g − 2. That grant ends its QP's wait before it is counted for the waits of other QPs. A QP in ``grant_q`` that does not stay ready is left out of that cycle's pick by its own grant, but its readiness apart from the withhold does not look at ``grant_q``, so its wait goes on.

=============================== ==========================================================================
Check                           Fails when
=============================== ==========================================================================
First rule                      A wait passes the manual's count of grants of its bank from picks in which
                                its half offers candidates
Second rule                     Four grants of the bank in a row within a wait go to the other half
Alignment                       A granted QP was not ready, or its half was withheld, in the pick two
                                cycles before
Withhold copy                   A QP outside ``grant_q`` that is ready apart from the withhold, by its
                                registered class flag, is in the pick's ready vector while the registered
                                flag of its half is set, or out of it while the flag is clear
=============================== ==========================================================================

A failure is an ``$error`` that names the cycle, the bank, the QP, the cycle from which it was ready and the count, and it stops the run. Every run ends with a line for each bank that gives its picks, the picks that withheld each half, the waits that a grant ended, the worst count with its QP, and the longest run of grants to the other half. Sign-off's bench runs, on the RTL and on netlists, and its mutant runs go without the monitor and report none, and ``make bench-relations`` fails a run that reports none. ``make bench-relations-bad`` builds the bench with the released pick and with a pick that holds its pointers at a hidden QP, and each of the cases of tests/cases/bench_relations_bad.txt must fail on the rule that it names. The released pick fails ``saturate`` at the relation of design review P9 and in the run list, ``full_load`` and ``withhold``, each on the second rule, and the other pick fails ``full_load`` on the second rule and ``withhold`` on the first.

The model used to check a bound of 512 × ``NUM_BANKS`` cycles for a few QPs of some runs, from their readiness as the pins show it. That check is retired. The manual now bounds a wait in grants from picks in which the QP's half offers candidates, which the monitor counts for every QP. Its bound in cycles needs the QP's half to offer candidates in every pick, which the fixed withhold of one pick in eleven never allows for the length of a wait, so no limit in cycles is left for the model to check.

Two runs load the pick beyond the others. They follow ``scan_mode`` in test mode because each enable is a ring command, and the 512 enables of ``full_load`` take about 25,000 cycles there, against some 290,000 core cycles at ring 12.37 ns.

=============== ==========================================================================================
Run             Load
=============== ==========================================================================================
``full_load``   Every QP of the block enabled and ready, with credit for the whole run. West records give the
                credit and raise the table index of two QPs in three, so that a third of the QPs have zero
                delay and the rest one or two visits. Every QP is granted within three rounds of the block,
                at one grant per cycle
``withhold``    16 even and 16 odd QPs of bank 0 ready at zero delay. One even QP takes a credit record in
                every cycle and holds the lowest entry of the bank's credit table, which it drains in every
                cycle, while four more even QPs keep an entry each. The table stays at its threshold, and
                the even half is withheld in each of 1,500 picks while the odd half is granted. No even QP is
                granted in that window, and each is granted within 400 cycles of the stream's end
=============== ==========================================================================================

Both runs print how many of their picks withheld each half. ``withhold`` also runs at the two clock relations of ``make bench-relations``, and ``full_load`` does not, for the time of its enables. Two bad cases of ``make bench-bad`` replace the pick by a patch. The pick of release 2.1 fails the second rule in ``saturate``, ``full_load`` and ``withhold``, and that pick with its pointers held at a QP that the withhold hid fails the first rule in ``withhold``.

Change record
-------------

========= ========= ==============================================================================
Version   Release   Change
========= ========= ==============================================================================
1         1.0, 1.1  First version
2         1.2       ERRORS bit 5 ``credit_clipped`` (QP state and events), and ID bits 15:8 read 2
2         2.0       Macro clock gates; function, registers and ID unchanged
2         2.2       A round robin of its own in each memory half; registers and ID unchanged
2         2.3       A QP record that takes a new entry books a withheld grant cycle of its half, and a drain reaches the next pending entry in the cycle after it, a CCTI sweep applies every tick counted before it began, the ring reply words keep their value through a core reset, and only a grant's refresh takes a half's extra credit from a QP still being granted; registers and ID unchanged
2         2.4       A record whose entry an access clears before it arrives books a withheld cycle, a drain in a free slot passes over a QP with a record on its way, and a half's extra credit goes only to a QP that can be granted in back-to-back cycles; registers and ID unchanged
2         2.5       Each QP's credit level counts to seven, and no memory half keeps extra credit for one QP, so a zero-delay QP with credit stays ready whichever QP of its half was granted before; registers and ID unchanged
========= ========= ==============================================================================

Release 2.5 widens ``cl`` to three bits and removes each half's extra credit row (Per-QP pick state). It is laid out as a new base with the outline, pins, supply straps and bumps of release 2.4, and no register or field changes.

Release 2.4 changes the booking and drain rules and the extra credit of a half again (Bawku-TG interface, Cycle timing). It is laid out as a new base with the outline, pins, supply straps and bumps of release 2.3, and no register or field changes.

Release 2.3 changes the drain and withhold rules, the CCTI sweep, the extra credit of a half and the ring node's reply words (Bawku-TG interface, Cycle timing, Field notes and Resets). It is laid out as a new base with the outline, pins, supply straps and bumps of release 2.2. No register or field changes, so the ID is unchanged. The integration notes list the faults that it mends as errata of the earlier releases.

Release 2.2 fixes the pick's starvation of a QP whose group is visited in its half's withheld cycle every round (Bawku-TG design review, P9). The search itself changes, which an ECO on the routed layout could not do within P1's slack (Bawku-TG protocol models, Pick pointers), so the change is laid out as a new base with the outline, pins, supply straps and bumps of release 2.1, as release 2.0 was. The order of grants between QPs changes, and the interface manual restates the scheduling bound. No register or field changes, so the ID is unchanged, and a design that reads it cannot tell release 2.2 from 2.1. The integration notes list the fault as an erratum of releases 2.0 and 2.1.

Release 2.0 changes the RTL after its freeze for power alone. Sign-off's power report on the release 1.2 layout put 80.7 mW of its 129.2 mW into the macros' clock pins, which ran on every cycle, idle or not. The change is laid out as a new base with the outline, pins and supply of release 1.2, and the credit_clipped change of version 2 is part of its sources.

Version 2 was made as an ECO on the routed layout of release 1.1, so that the floorplan, pins, clock tree and timing views stay as the chip integrated them. The tree's buffers, clock gates and offset leaves stay, and the seven new registers join leaves without an offset, so the skew table is measured again on the ECO layout. The RTL of release 1.1 stays as it is, and the change is a patch to a copy of it (Bawku-TG integration notes, Release 1.2). A clip is in ERRORS from two cycles after the memory slot that made it, and from cycle t + 5 for a record that reached the pins in cycle t and clipped in its merge.

