Bawku-TG interface
==================

Bawku-TG is seen from outside through four groups of ports: the east descriptor ports to the packet builder, the west event and blocks-sent ports to the receive MAC, the register ring on the south edge, and the clock, reset and test pins. This manual gives every port, record, frame, register and table, and the rule that decides the outcome wherever two requests meet on one queue pair (QP), class, memory or port. It is written so that a testbench can be built from it alone.

Terms
-----

A QP is numbered by 12 bits. Bits 11 to 8 give its bank and bits 7 to 0 its place in the bank, so a block of ``NUM_BANKS`` banks holds QPs 0 to 256 × ``NUM_BANKS`` − 1. A class is a pair of port (0 or 1) and data VL (0 to 7). A block is 64 bytes, and a packet of ``L`` bytes takes ``ceil(L / 64)`` blocks. A visit is 64 core cycles (51.2 ns). Cycle numbers count core_clk rising edges. An input that is "at the pins in cycle t" is sampled by the rising edge that ends cycle t.

Ports
-----

======================= ===== ===== ============ ===========================================================
Port                    Dir   Width Clock        Function
======================= ===== ===== ============ ===========================================================
``core_clk``            in    1                  Core clock, 1.25 GHz
``ring_clk``            in    1                  Register ring clock, up to 125 MHz, asynchronous to core_clk
``scan_clk``            in    1                  Scan shift clock, 100 MHz, used only when ``test_mode`` is 1
``core_rst_n``          in    1     async        Core reset, active low
``ring_rst_n``          in    1     async        Ring reset, active low
``test_mode``           in    1     static       1 selects scan_clk for both clock domains
``scan_en``             in    1     scan_clk     1 shifts the scan chains
``scan_in``             in    16    scan_clk     Scan chain inputs
``scan_out``            out   16    scan_clk     Scan chain outputs
``east0_desc``          out   128   core_clk     Descriptor for port 0
``east0_valid``         out   1     core_clk     ``east0_desc`` holds a descriptor this cycle
``east0_stall``         in    1     core_clk     Packet builder asks port 0 to stop
``east1_*``                                      The same for port 1
``west0_event``         in    64    core_clk     Event record from the receive MAC of port 0
``west0_event_valid``   in    1     core_clk     ``west0_event`` holds a record this cycle
``west0_blocks_sent``   out   96    core_clk     Blocks-sent totals of port 0, eight VLs
``west1_*``                                      The same for port 1
``ring_in_data``        in    8     ring_clk     Ring bytes in
``ring_in_strobe``      in    1     ring_clk     ``ring_in_data`` holds a frame byte
``ring_out_data``       out   8     ring_clk     Ring bytes out
``ring_out_strobe``     out   1     ring_clk     ``ring_out_data`` holds a frame byte
======================= ===== ===== ============ ===========================================================

Every output is driven from a register. In functional mode ``test_mode`` and ``scan_en`` are 0.

In functional mode core_clk runs at up to 1.25 GHz and ring_clk at up to 125 MHz (a period of 8 ns), the frequencies at which their paths are timed. Either may run slower, and the two may have any phase, as long as the ring_clk period is at least 5 core_clk periods. That ratio comes from the response bound of the register ring. A QP_TIMER read, the longest command, holds the core side of the ring crossing for up to 72 core cycles, because it waits up to 63 cycles for its timer word, and the ring node adds at most 8 ring cycles of its own, synchronizers included. The first byte of a response therefore leaves within 8 + ⌊72 T / P⌋ ring cycles of the last byte of the command, with T the core_clk period and P the ring_clk period, which meets the bound of 24 cycles from P = 4.5 T on. The ratio also makes the least reset length of 4 ring cycles (Resets) span at least 20 core cycles, where the core side needs 2, and it lets at most one ring cycle be free at the end of a core reset.

East descriptor ports
---------------------

A descriptor is transferred in every cycle in which ``east{p}_valid`` is 1. There is no ready signal. ``east{p}_desc`` is undefined while ``east{p}_valid`` is 0.

================ ======= ==================================================================
Bits             Field   Content
================ ======= ==================================================================
63:0             header  The QP's header template
87:64            psn     The packet sequence number of this packet
100:88           length  Packet length in bytes
112:101          qp      QP number
115:113          vl      Data VL of the QP's class
123:116          blocks  ``ceil(length / 64)``
127:124                  0
================ ======= ==================================================================

The descriptors of one QP leave in the order of their grants, on the port of the QP's class, with ``psn`` rising by one each time (modulo 2\ :sup:`24`). The order between QPs is free within the bounds given under Scheduling.

Latency
   A grant's descriptor appears exactly 8 cycles after the grant cycle (the cycle in which the grant register holds it), when the port's skid buffer is empty and ``east{p}_stall`` has been 0. Otherwise it waits in the skid buffer, which holds 64 descriptors per port.

Stall
   If ``east{p}_stall`` is at the pins in cycle t and was 0 in cycle t − 1, at most 4 descriptors appear in cycles t + 1 onwards before the port stops. The port then presents nothing while ``east{p}_stall`` stays 1, and resumes at most 4 cycles after the first cycle in which it is 0 again, and then presents one descriptor in every cycle until its skid buffer is empty. No descriptor is lost or repeated. While a port's skid buffer lacks room for the grants in flight, the port's classes are not granted.

West event ports
----------------

A record is taken in every cycle in which ``west{p}_event_valid`` is 1, at most one per port per cycle, and after a core reset from cycle R + 258 on (Resets). Bits 63 to 60 give its type.

===== ==================== ============================================================================
Type  Record               Fields
===== ==================== ============================================================================
1     Link credit          bits 58:56 VL, bits 11:0 FCCL. The port is the one whose west pins carry it
2     End-to-end credit    bits 43:32 QP, bits 15:0 increment
3     BECN                 bits 43:32 QP
other                      Ignored, and sets ``unknown_record[p]`` in ERRORS
===== ==================== ============================================================================

Unused bits are ignored. A record for a QP of a bank that the block does not have is ignored. A record of either port may name any QP.

Link credit
   The record sets the class's FCCL. After a core reset every class is masked. A link-credit record of port p at the pins in cycle t is taken only if t is at least R + ``holdoff``, with ``holdoff`` as PORT_HOLDOFF p holds it then, and the first record taken initializes the class. With the reset value of 2048, the first record that can be taken is one in cycle R + 2048.

End-to-end credit
   The increment is added to the QP's credit, which saturates at 65,535. From version 2, credit lost to that ceiling sets ``credit_clipped`` in ERRORS. It is lost in two places. The first is a pending entry: a record merges into the QP's entry, or two records of one cycle for the QP share one, and the entry's sum passes 65,535. The second is a memory slot of the QP (a grant, a timer reload, a drain, a CCTI sweep step, a ring read of QP_STATE or a port change) that adds the pending credit to the stored credit, where the sum passes 65,535. A sum of exactly 65,535 sets nothing.

   At a grant's slot the pending credit is added, and saturated, before the grant's charge. So a record and a grant that meet at the ceiling can lose one credit. A record at the pins in cycle t comes after the charges of the QP's grants up to cycle t + 1 and before those of later grants. With credit 1 and a record of 65,535 at the pins in cycle g − 2, which is pending at the slot of a grant in cycle g, 65,534 is written and the bit is set. The same record at the pins in cycle g − 1 gives 65,535 and no bit. The slot of a QP_STATE write replaces the credit, so the credit pending at that slot is discarded and sets no bit there, though a clip in an earlier merge into the same entry has set it already.

   A clip in a merge of a record that reached the pins in cycle t is in ERRORS from cycle t + 5. A clip at the slot of a grant in cycle g is in ERRORS from cycle g + 5, and at any other slot from four cycles after the slot reads the QP's state (from d + 4 for a drain in cycle d, as under Cycle timing), which is three cycles after its G2 (Bawku-TG specification, Grant pipeline). A ring reset alone leaves ERRORS as it is.

BECN
   The QP's table index rises by the ``ccti_increase`` of the port that carried the record, up to the ``ccti_limit`` of the QP's port. An index above ``ccti_limit`` becomes ``ccti_limit``. A BECN at the pins in cycle t takes effect from cycle t + 6. Let g be the QP's last grant cycle at or before t + 5. If g is t − 4 or later, the QP's next grant comes at least (D − 1) × 64 + 1 cycles after g, where D is the CCT entry at the raised index; a QP with zero delay can still be granted in every cycle up to t + 5, except a cycle that the BECN takes for the QP's half (Cycle timing). A second reload (Cycle timing) replaces that delay with the entry at the index after both BECNs. Grants before t − 4 keep the delay that they had. Every later grant reads its delay from the raised index. Through the pending tables a BECN needs no memory slot to take effect. Where a grant of the QP made in cycles t − 4 to t + 1 had already read its delay, the block reloads that grant's timer, which takes one grant cycle from the whole block.

Records that reach one bank are held in that bank's pending tables until a memory slot drains them. A bank accepts without loss one record every two cycles on average, from both ports together, with bursts of up to 8 records of each kind (credit and BECN) for different QPs at up to one per cycle per port, also when every record is for a QP of one memory half and that half is granted in every cycle. Records for a QP that already has a pending entry of the same kind merge into that entry and take no room. A record that finds its table full is dropped and sets ``record_dropped[p]`` in ERRORS, for the port on which it arrived.

Blocks-sent totals
   ``west{p}_blocks_sent`` carries eight 12-bit totals, VL v in bits 12v + 11 to 12v. Each counts, modulo 4096, the blocks of the descriptors of VL v that have left at ``east{p}_desc``. A descriptor that appears in cycle t is counted in the value presented from cycle t + 2. A core reset sets the totals to 0 from 4 cycles after ``core_rst_n`` falls.

   The totals count descriptors accepted by the packet builder, not blocks on the wire. The receive MAC forms FCTBS for each VL by subtracting the blocks that the packet builder still holds for that VL.

Link credit
-----------

For each class the block keeps FCCL, the committed total (blocks granted, modulo 4096), the sent total (the blocks-sent total) and the blocks reserved by grants in flight. A grant reserves its port's ``max_blocks`` on its class in the cycle after the grant, and releases it three cycles later, when the committed total advances by the packet's real blocks. A class is granted only while

    (FCCL − committed − reserved − max_blocks) mod 4096 < 2048

so no packet is granted into credit that FCCL does not hold. At one grant per cycle on one class, up to four reservations are in flight, so a class needs FCCL headroom of 5 × ``max_blocks`` blocks beyond the committed total to keep the full rate. ``max_blocks`` is a register of each port, to be set to the longest packet in use on it. A QP whose packet needs more blocks than its port's ``max_blocks`` is never granted. When it is picked, its grant is cancelled before its descriptor and its charge, the QP is disabled, and ``length_over_max`` is set in ERRORS.

Scheduling
----------

A QP is ready when it and its port are enabled, its timer has expired, its end-to-end credit is above 0, its class holds link credit, and its port's skid buffer has room. The block grants at most one QP per cycle, and grants one in every cycle in which any QP is ready, except as noted below. Each grant consumes one credit of the QP and advances its PSN.

Delay
   After a grant, the QP's timer is loaded from the port's congestion control table (CCT) at the QP's table index. A delay D of 0 lets the QP be granted again in the next cycle. With D above 0, the QP's next grant comes at least (D − 1) × 64 + 1 cycles after the grant, and, if the QP is otherwise ready and no other QP is, at most (D + 1) × 64 + 24 cycles after it.

Bounds
   A round robin among banks chooses the bank. Within a bank each memory half (even and odd QPs) has a round robin of its own over its 128 QPs, and the half that was not granted last goes first. A half that withholds its candidates (below) offers none in that pick, and its pointers do not move.

   Take a QP q of bank b and half h that stays ready from cycle c on, and count the grants of bank b that come from picks made from cycle c on in which half h offers candidates. A grant in ``grant_q`` in cycle g comes from the pick of cycle g − 2. Reload slots are not picks and are not counted.

   1. q is granted before that count exceeds 6n − 3 = 765, with n = 128 QPs in a half.
   2. Within that count, bank b grants the other half at most three times in a row.

   The count is made of three grants of each other QP of the half (the grant, and two more at zero delay from the two picks that still use the pointers from before it), as many grants of the other half, whose turn changes with the same delay, and three grants of the other half ahead of the first of q's half. A pick on old pointers can move a pointer back, so one QP can take more than three grants, but the pointer model proves the total of 6n − 3 at every size that it was run at, one to six and eight QPs in a half, in every grouping (Bawku-TG protocol models, Pick pointers).

   The bound is not stated in cycles. A withheld half offers no candidates, and a steady stream of records to one half can keep that half withheld in every pick while the stream lasts. With the fixed withhold alone, the pick's unit sweep (Bawku-TG specification, Verification) saw waits of up to 995 cycles at two banks, with 200 QPs of a bank ready. One bank alone can be granted in every cycle while it has ready QPs in both memory halves. A single ready QP is granted in ten cycles out of eleven, less one cycle for each credit or BECN record that takes a cycle of its half (Cycle timing). Each half of a bank's QP-state memory (even and odd QPs) offers no candidate in one cycle out of eleven, in one cycle for each such record, and in further cycles while its pending table passes its threshold or a memory operation has waited four cycles.

Memory halves
   The two halves of a bank never withhold in the same cycle of the one-in-eleven pattern (phases 4 and 9 under Cycle timing), and a half's fixed cycle gives way to a cycle that a record takes for the other half. So a bank with ready QPs in both halves is granted in every cycle unless records take a cycle of both halves, or a table or a waiting operation withholds a half.

Enable
   Enabling a QP makes it ready from its next timer visit, at most 64 cycles later (if it has credit). Disabling a QP stops new grants from the cycle after the write takes effect; grants already made complete.

Cycle timing
~~~~~~~~~~~~

The grant cycles follow exactly from the rules below while no ring command reaches a bank or port register, no east port is stalled, every ``ccti_timer`` is 0 and no CCTI sweep is left to run, the classes hold link credit beyond the reservations, no two ready QPs share a bank, and no BECN meets a grant of a QP with zero delay. Cycle R is the cycle at whose end ``core_rst_n`` is first sampled high. QP q has the timer word w = (q mod 256) div 4, and cycle x lies in visit V(x) = ⌊(x − R − 3) / 64⌋. A QP is dry while its credit is 0.

=========================================== ==========================================================================
Event                                       Rule
=========================================== ==========================================================================
Withheld cycles                             An even QP is never granted in a cycle g with (g − R) mod 11 = 4, an odd QP never in one with (g − R) mod 11 = 9, unless a record takes that cycle for the other half of the bank (below)
Timer compares                              The timer of QP q is compared with visit k in cycle R + 4 + w + 64k
Grant g with the zero-delay flag set        The QP stays ready for cycle g + 1 if it has credit left
Grant g without the zero-delay flag         The expiry becomes V(g + 5) + D, D the CCT entry at the index. The compares in cycles g to g + 6 leave the QP waiting, and the first later compare whose visit has reached the expiry ends the wait
Compare in cycle c that ends the wait       The QP can be granted from cycle c + 3
Drain in cycle d of credit for a dry QP     The QP can be granted from cycle d + 5
Ready QP in a withheld cycle                It is granted in the next cycle that its half does not withhold
Ready QPs of two banks                      The first bank after the one granted last, counting cyclically, is granted
Grant g                                     The descriptor appears in cycle g + 8
=========================================== ==========================================================================

A QP is granted in the first cycle that both its credit and its timer allow and that its half does not withhold. A drain in cycle d reads its QP's state in that cycle, and a grant or reload in cycle g reads it in cycle g + 1. From three cycles after each read, the QP's zero-delay flag shows whether its table index lies below its port's first nonzero CCT entry. A BECN clears the flag as given below.

A credit or BECN record at the pins in cycle t enters its bank's credit or BECN table at the end of cycle t + 3. It merges into the entry that its QP holds in that table, even one being cleared in that cycle, which then keeps only the new record. Otherwise it takes the lowest free entry, port 0's record before port 1's. An entry being cleared in that cycle is not free for another QP's record. An access of a QP's state in cycle d (a drain in cycle d, or a grant or reload in cycle d − 1) clears every entry of its QP at the end of cycle d + 1. Each half of a bank drains in every cycle in which it has an entry for one of its QPs that no access clears at the end of that cycle, unless a grant or reload of one of its QPs was made in the cycle before. In a cycle d whose grant cycle d − 1 the half did not withhold, an entry counts for this only if its QP has no credit or BECN record at the pins in cycle d − 2 or d − 1, so that a drain in a free slot never clears an entry that a record on its way would then renew. It drains the QP of its lowest such credit entry, or of its lowest such BECN entry when it has no such credit entry or when in the cycle before the bank's BECN table held more entries that no access was clearing than its credit table. So the half reaches its next entry in the cycle after a drain and drains one entry in every free slot. A record that enters an entry being cleared is drained at the next free slot.

Every credit or BECN record that the block takes for a QP of a half, at the pins in cycle t, withholds one grant cycle of that half, the first from t + 4 on that no earlier record has taken, unless it will merge into an entry. It will merge when no grant or reload of its QP is made in cycle t + 1, its half does not withhold grant cycle t + 1 (whose slot in t + 2 drains the lowest entry and may clear the QP's), and one of these holds: a record of that kind for the QP was at the pins in cycle t − 1, or in cycle t + 1 the QP has an entry of the record's kind that no access clears at the end of that cycle or a record of that kind was at the pins in cycle t − 2, and no access of the QP is made in cycle t + 1. A record on port 1 also merges when port 0 has a record of that kind for the same QP in cycle t. A record that was to merge but at the end of t + 3 takes a new entry or enters one being cleared, because a CCTI sweep step or ring access of its QP in cycle t + 2 clears the entry, withholds a cycle all the same, the first from t + 5 on that no earlier record has taken. So two records for two QPs of one half in one cycle withhold two cycles in a row, and the slot that each withheld cycle frees drains an entry. A cycle that the half withholds for another reason, such as its fixed cycle, is taken all the same, and the record then withholds no further cycle. When the slot of a cycle g taken in this way makes no drain (a reload or a ring access takes it) while the half has an entry that no access clears at the end of cycle g + 1, the half takes one more cycle, the first from g + 4 on. A half's fixed withheld cycle gives way to a cycle taken in this way for the other half of the bank. At most 16 such cycles of a half wait at once, and a record beyond them withholds none. A half also withholds grant cycle x when in cycle x − 3 its bank's credit or BECN table holds five entries or more with one for a QP of the half that no access clears at the end of that cycle. Drains, CCTI sweep steps and ring accesses of QP state share one wait count in each half. A cycle in which the half has such an operation and does not issue it is a waited cycle (a drain held back for a record on its way does not count), and an issue restarts the count. After four waited cycles in a row, the last of them in cycle y − 1, the half withholds grant cycles y + 3 to d + 3, where d is the cycle in which the operation is made. For example, a drain that waits in cycles t + 4 to t + 7 withholds t + 11 to t + 15 and is made in t + 12.

A BECN at the pins in cycle t raises the index that every grant of the QP reads from cycle t + 2 on. It clears the zero-delay flag from cycle t + 4 until a read in cycle t + 3 or later takes effect. When the QP's latest grant or reload lies in cycles t − 4 to t + 1, and no reload of the QP is waiting, the reload takes grant cycle t + 5 and sets the expiry as a grant in that cycle would. A BECN in cycle t + 1 or t + 2 therefore adds its increase to the waiting reload and makes none of its own, while one in cycles t + 4 to t + 9 finds the reload within its window and reloads the QP a second time. Reloads go ahead of grants, the lower bank first, and one bank's reloads never take consecutive cycles.

Register ring
-------------

The ring carries frames of 13 bytes, one byte per ring_clk cycle with the strobe high, most significant byte first within each field. Frames are separated by at least one cycle with the strobe low.

====== ========= ====================================================================
Byte   Field     Content
====== ========= ====================================================================
0      hop       Hops still to go before the addressed node
1      op        Bit 7 response, bits 5:4 status, bits 1:0 command (1 write, 2 read)
2-4    address   24-bit word address
5-12   data      64-bit data: write data, or read data in a response
====== ========= ====================================================================

A node forwards a frame whose response bit is set unchanged. It forwards a command whose hop is not 0 with hop lowered by one. A command with hop 0 is for the node: it is executed, and the node sends in its place a response with hop 0, the response bit set, the status, the command and address of the command, and the read data (reads) or the written data (writes). The first byte of a forwarded frame or a response leaves within 24 ring_clk cycles of the last byte of the frame that caused it. A frame of fewer than 13 bytes gets no response, and bytes after the thirteenth in one strobe run are ignored. Bits 6 and 3:2 of a response's op byte are 0.

========= ============ ===========================================================
Status    Name         Meaning
========= ============ ===========================================================
0         done         The command was carried out
1         not ready    The core is in reset or clearing its memories; nothing was done. ID and STATUS are answered by the node itself and never give this status
2         refused      Unknown command, unknown address, read-only register, or a change refused by the rules below; nothing was done
========= ============ ===========================================================

The ring master keeps one frame on the ring at a time: it sends the next frame only after the response or the forwarded frame has come back. A frame that starts while the node is still handling an earlier one is dropped, and the node's ``ring_overrun`` status bit is set.

Address map
~~~~~~~~~~~

Every address holds one 64-bit word.

=============================== ============== ===== =====================================================
Address                         Name           Acc   Content
=============================== ============== ===== =====================================================
0x000000                        ID             R     Bits 7:0 ``NUM_BANKS``, bits 15:8 version 2
0x000001                        STATUS         R     Bit 0 ready, bit 1 ``ring_overrun`` (sticky, cleared by a read)
0x000002                        ERRORS         R/W1C Sticky error bits (below); writing 1 clears a bit
0x000010 + p                    PORT_CONFIG p  R/W   Bit 0 enable, bits 15:8 ``max_blocks``
0x000018 + p                    PORT_HOLDOFF p R/W   Bits 15:0 ``holdoff`` in cycles, reset value 2048
0x000020 + p                    CC_CONFIG p    R/W   Bits 15:0 ``ccti_timer`` in visits (0 stops it), bits 23:16 ``ccti_increase``, bits 40:32 ``ccti_limit``, bits 56:48 ``ccti_min``
0x000030 + 8p + v               CREDIT p v     R     Bits 11:0 FCCL, 27:16 committed, 43:32 sent, 59:48 reserved; bit 63 class initialized
0x100000 + 16 × qp              QP_CONTROL     R/W   Bit 0 enable, bit 1 port, bits 4:2 VL; read only: bit 8 timer expired, bits 10:9 credit level, bit 11 zero delay
0x100001 + 16 × qp              QP_STATE       R/W   Bits 23:0 PSN, 39:24 credit, 48:40 table index, 61:49 length; bits 63:62 read 0
0x100002 + 16 × qp              QP_TEMPLATE    R/W   Header template
0x100003 + 16 × qp              QP_TIMER       R     Bits 15:0 expiry visit, bits 31:16 current visit, both counted from the end of the memory sweep
0x200000 + 4096 × p + w         CCT p          R/W   Word w (0 to 127): entry 4w + k in bits 16k + 15 to 16k, delay in bits 14:0 in visits
=============================== ============== ===== =====================================================

Any other address, a QP of a bank that the block does not have, and a write to a read-only word answer ``refused``. Register fields that the table does not name read as 0 and ignore writes.

================ ============================================================
ERRORS bit       Set by
================ ============================================================
0, 1             ``record_dropped[p]``: a record of west port p found its pending table full
2, 3             ``unknown_record[p]``: a record of unknown type on west port p
4                ``length_over_max``: a picked QP's packet needed more than its port's ``max_blocks``
5                ``credit_clipped``: end-to-end credit was lost to the 65,535 ceiling (from version 2)
================ ============================================================

Version 1 (release 1.1 and earlier) has bits 4:0 only, and bit 5 reads 0.

Field notes
   QP_CONTROL bit 8 is the QP's ``tz`` flop (timer expired) and bits 10:9 its credit level (0 to 3, 3 for three and more), both as they stand when the read is served. CCT words read back as written, bit 15 of each entry too, though only bits 14:0 are used. QP_TIMER counts visits from the end of the memory sweep, so both of its fields read 4 less than the visits of Cycle timing. A read in cycle x gives current visit V(x) − 4, and an expiry of V(g + 5) + D reads V(g + 5) + D − 4. QP_TIMER's expiry after a grant with zero delay is the visit count when its timer was written. The CCTI timer of a port ticks every ``ccti_timer`` visits. Each memory half of each bank counts the port's ticks, and a sweep of the half lowers the index of every QP of the port in that half by the ticks counted when the sweep began, down to ``ccti_min``. A sweep takes one QP per free memory slot, so it lasts at least 128 cycles, and longer while grants, drains and ring accesses take the slots. Ticks that come while a sweep runs are counted for the next sweep, which begins when the running one ends, so no tick is lost, and an index lags its ticks by at most the ticks of two sweeps. Stopping the timer (``ccti_timer`` 0) leaves the ticks already counted to be applied. PORT_HOLDOFF is compared with a count that runs from the end of the core reset, so a write during the hold-off moves its end.

Reset values
   Every QP disabled, every state, template, timer and CCT word 0, every port disabled with ``max_blocks`` 66, ``holdoff`` 2048, ``ccti_timer`` 0, ``ccti_increase`` 1, ``ccti_limit`` 511, ``ccti_min`` 0, every class masked, ERRORS 0.

Rules where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

============================================ =========================================================================
Requests                                     Outcome
============================================ =========================================================================
QP_CONTROL write to an enabled QP            A write that changes port or VL is refused as a whole, its enable bit included. One that keeps them sets the enable bit
QP_STATE write to a disabled QP              Every field is written
QP_STATE write to an enabled QP              Credit and table index are written, PSN and length are kept. Grants whose charge came before the write are counted in the old credit, later ones in the written credit, which saturates at 0. The descriptors keep PSN order
QP_STATE write and a credit record           Ordered by arrival at the memory slot. A record that reaches the pins after the ring response has been sent is added to the written credit
QP_STATE write and a BECN                    Ordered in the same way
QP_CONTROL port change and a BECN            Ordered by arrival at the memory slot. A BECN merged at or before the change's slot is capped by the old port's ``ccti_limit``
QP_TEMPLATE write during traffic             Descriptors of grants after the write's slot carry the new template, earlier ones the old
PORT_CONFIG write to an enabled port         A write that changes ``max_blocks`` is refused as a whole, its enable bit included. One that keeps it sets the enable bit
CCT write during traffic                     Delays read after the write's slot use the new word. Each zero-delay QP of the port may wait for its timer word's next compare, up to 73 cycles between two of its grants, until its state is next read
Two records for one QP in one cycle          Both take effect, port 0 first
Credit record and a grant of the same QP     Both take effect. The credit after both is the sum
Credit clip and an ERRORS write              The write acts in one core cycle w between the last byte of its frame and the first byte of its response, and w is not fixed further. A clip in ERRORS from cycle w or earlier is cleared, and one from w + 1 on (a clip made in cycle w among them) leaves bit 5 set
Credit clip and a QP_STATE write             The write replaces the credit pending at its slot, which sets no bit there. A clip in an earlier merge into that entry has set it already
BECN and a grant of the same QP              As under BECN above
CCTI timer tick and a BECN                   Both take effect. A tick takes effect at the sweep step that applies it, which merges no BECN. A BECN merged at an earlier access is added, up to ``ccti_limit``, before the counted ticks are taken off, down to ``ccti_min``. One still pending at the step is added at a later access
Two banks ready in one cycle                 Round robin among banks
Two QPs of one bank ready in one cycle       Round robin within the bank
Stall and the skid buffer                    The buffer holds every granted descriptor; the port is masked before it can overflow
============================================ =========================================================================

Resets
------

=================== ================================ ======================================================
Reset               Minimum length                   Effect
=================== ================================ ======================================================
``core_rst_n`` low  4 ring_clk cycles (32 ns at      Core logic and the core side of the ring crossing are
                    125 MHz), with both clocks       reset. East ports present nothing, west records are
                    running                          ignored, ring commands answer ``not ready``
``ring_rst_n`` low  4 ring_clk cycles, with both     Ring node and both sides of the ring crossing are
                    clocks running                   reset. Traffic on east and west goes on unchanged
=================== ================================ ======================================================

The east ports present nothing from 4 cycles after ``core_rst_n`` falls. After ``core_rst_n`` rises the core clears every timer, state, template and CCT word, which takes 256 cycles. With cycle R as defined under Scheduling (Cycle timing), west records at the pins in cycle R + 257 or earlier are ignored, and every record from cycle R + 258 on is taken. Link-credit records are further held off as given under West event ports.

The core serves ring commands from cycle R + 259. The ring node learns this through a two-flop synchronizer on ring_clk, whose first flop samples at the ring_clk rising edge that takes the last byte of a frame. That edge decides both whether a command is carried out and the ready bit that a STATUS read returns. A ring_clk edge lies in core cycle c when it comes after the core_clk rising edge that begins cycle c and no later than the one that ends it.

============================== =================================== ============
Ring edge of the last byte     Command other than ID and STATUS    STATUS.ready
============================== =================================== ============
In cycle R + 257 or earlier    Answered ``not ready``              0
In cycles R + 258 to R + 260   Either                              Either
In cycle R + 261 or later      Carried out                         1
============================== =================================== ============

The three free cycles cover the synchronizer's sampling window and the crossing's path, which is timed to one core period. At most one ring edge falls in them, because the ring period is at least 5 core periods (Ports), and whichever outcome the block shows for it holds for that frame alone: every later frame finds the core ready.

After ``ring_rst_n`` rises the node accepts a frame that starts 4 ring_clk cycles later or after. A frame being received or sent when the ring reset is asserted is lost, and no response is sent for it. A command that had been passed to the core before the reset is carried out there exactly once. A command whose frame had not been completely received is not carried out.

While either reset is asserted, both sides of the ring crossing are held in reset, and the ring side sees a core reset two ring cycles after the pin. So a command in the crossing when ``core_rst_n`` falls is answered ``not ready``, not answered, or, if the core had carried it out, answered ``done`` with its result (for a read, the register's value when the core served it). A ring reset never makes the core carry out a command that the ring did not send.

Scan
----

In shift mode (``test_mode`` and ``scan_en`` 1) both clock domains run on scan_clk and the 16 chains shift from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the core registers and chain 15 the ring registers. SDFH scan flops invert, so a chain may present its data inverted, which the tester's patterns account for. In functional mode ``scan_out`` is 0.

With ``test_mode`` 1 and ``scan_en`` 0 the block runs its function on scan_clk in both domains, so the ring_clk period equals the core period, below the ratio of 5 that Ports requires. Every rule of this manual then holds in scan_clk cycles, except the ring's response bound: a command that the core serves within 16 cycles is answered within 24 ring cycles, while a QP_TIMER read can take up to 80.
