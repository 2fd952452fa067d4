Protocol models
===============

Two Murphi models check the link-credit exchange and the pick and grant
pipeline before the RTL is written. They live in ``model/murphi`` and are
checked with Rumur, whose C output is compiled with ``gcc -O2 -mcx16``.
A third model, of the pick's pointers, is in SystemVerilog and is proved
with SymbiYosys (below). ``make model`` runs all three outside CI and prints the states explored, the time
and the verdict of every run. It fails when a property fails, when a run
gives no verdict within 300 s, or when the verifier's summary cannot be
found. ``make model-counterexamples`` takes each rule below out again and
expects the property that it protects to fail. Both targets build in
``build/model``.

Fields that hold nothing (empty queue slots, the pipeline registers of an
empty stage, the lane value before a write that did not happen) are
undefined in both models, because the state space is otherwise several
times larger.

Link credit
-----------

``link_credit.m`` holds one port with one VL. A pick takes a grant into
``grant_q`` if the class is ok with the reservation of the current
``grant_q`` added, and the reservation of the old ``grant_q`` is made at
the same edge. The length returns at G2, where the committed total advances
by the real blocks and the reservation is released. The descriptor then
passes the skid buffer and the east port, where the sent total advances,
and waits in the packet builder until it is transmitted. The receive MAC
sends FCTBS as the sent total less the builder's untransmitted blocks of
the VL, on the same ordered wire as the data. The link partner loads ABR
from FCTBS, adds the blocks of each packet that it receives, frees its
buffer a block at a time and returns FCCL as ABR plus its free blocks.
A core reset can occur in any state. It clears the tracker, the pipeline
and the skid buffer, but not the builder, the wire or the partner.
Link-credit records are dropped during the hold-off, and the first record
after it initializes the class.

The hold-off is a time in the design. In the model it ends only after the
partner has loaded ABR from an FCTBS formed after the reset and every FCCL
record formed before that load has arrived, which is what the time must
cover: one flow-control update interval, the wire and a round trip. The
model does not need the builder to drain first, because FCTBS already
excludes the untransmitted blocks, so that part of the hold-off is margin.

.. list-table:: Link-credit model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - totals (FCCL, committed, sent, ABR)
     - 3 bits, ok below 4
     - 12 bits, ok below 2048
   * - partner buffer
     - 4 blocks
     - per VL, from the partner
   * - packet length, maximum blocks
     - 1 or 2, 2
     - from the QP, ring register per port
   * - reserved grants in flight (G1, G2)
     - 2
     - 2
   * - skid buffer, builder queue
     - 2, 2
     - 64, outside the block
   * - wire, return path
     - 3 packets, 2 records
     - link and MAC
   * - core resets
     - at most 2
     - any number

The ok test is exact while the headroom FCCL − committed − reserved −
maximum blocks lies within half the range of the totals. It lies between
minus two maximum packets (the reservation of ``grant_q`` and the pick's
own) and the partner's buffer less one maximum packet. At 3 bits, 4 blocks
of buffer and 2 maximum blocks this holds, and the totals wrap every 8
blocks throughout the run. At 12 bits it holds for any buffer up to 2048
blocks.

Properties:

* the partner's buffer is never overdrawn (assertion on every received
  packet);
* the reserved blocks equal the maximum blocks times the reserved grants in
  flight (invariant);
* from every state, a state in which a pick is possible can be reached
  (liveness). Resets are bounded, so a stuck state cannot escape through
  one.

Left out: the second VL (two VLs with these sizes ran past 20 million states
and five minutes), packet loss and link retraining, the partner's infinite
credit code, the skid margin (the model masks when the free skid entries do
not exceed the grants in flight), and the ring writes of maximum blocks.

Pick and grant pipeline
-----------------------

``pick_pipeline.m`` is cycle by cycle. One rule is one core clock cycle, in
which every register of the model is updated from the values of the
previous cycle. It holds two banks of two QPs (QP = 2 × bank + half, so each
state macro half and each timer lane holds one QP), the per-QP flops
``tz``, ``cl`` and ``zd``, P1 with the bank pointer and the ``cand``
registers, P2 with the bank round robin, ``grant_q`` and G1 to G4, the
state macro with G2 forwarding, the pending BECN and credit entries, and
the withhold rule. The class of a QP is its half. Class 0 is always ok.

The macros are modelled as two-port registers in which a read whose address
is registered in the cycle of a write to the same word returns the old
word. Every state read at G2 adds the QP's pending entries and clears them.
A pending entry is drained through the same G2 merge and write, without a
charge, in any cycle in which ``grant_q`` holds no QP of its half. The
timer lane is abstracted to expired or running. A running lane expires at
any time, and the scan reads one bank's word at a time. The delay is zero
at table index 0 and nonzero at index 1.

Each cycle takes at most one outside event: a lane expires, the scan reads
one bank, a credit record or a BECN enters the pending table, or the
class-ok flags of class 1 change among ok, ok but not after one more
reservation, and masked. Two runs cover the two kinds of event that make
the state space large.

.. list-table:: Pick model runs
   :header-rows: 1

   * - run
     - events
     - credit records
   * - ``pick_class``
     - expiry, scan, credit, class-1 flags
     - QP 0 up to 3 credits, the others up to 1
   * - ``pick_becn``
     - expiry, scan, credit, one BECN to QP 0
     - same

Properties, checked against a reference that counts credits, grants and
BECNs per QP:

* no grant without end-to-end credit (assertion at the pick);
* no grant while the QP's delay runs (assertion at the pick, see the BECN
  rule below);
* no charge of a zero credit at G2;
* no lost update: for every QP, the latest state word plus its pending
  credit equals the reference credit plus the grants in G0 to G2, and its
  index with the pending BECN equals the reference index (invariants);
* ``cl`` never exceeds the credit (invariant);
* QP 0 is never ready (``tz``, ``cl`` above zero, class ok) for more than 6
  cycles in a row without a grant (assertion; 5 fails);
* no state without a successor, and from every state a grant can be reached
  (liveness).

Left out: PSN (it shares the state word and its single write with the
credit, so a lost or repeated write shows in the credit check; a PSN field
doubled the state space past the time limit), different QPs in one macro
half, CCTI sweep steps (the index never falls), second BECNs, ring accesses,
templates, enable and disable, resets, the timer write port (a G4 reload
and a BECN reload in one bank and cycle both take effect), and a full
pending table. The withhold period is 3 in the model and 11 in the design.

Rules
-----

The models were written to these rules. The RTL must follow them.

.. list-table:: Rules the models assume or found
   :header-rows: 1

   * - unit
     - rule
   * - ``link_credit``
     - A pick tests its class with one more maximum reservation when
       ``grant_q`` holds the same class. The reservation of ``grant_q`` is
       added at the next edge.
   * - ``link_credit``
     - Records are dropped during the hold-off. The hold-off covers one
       flow-control update interval, the wire and a round trip.
   * - receive MAC
     - FCTBS is the sent total less the VL's untransmitted blocks in the
       builder.
   * - ``qp_state``
     - G2 takes the previous cycle's G2 write of the same QP, grant or
       drain, in place of the macro's word.
   * - ``qp_state``
     - A pending entry merged at G2 is cleared in that cycle. A record that
       enters the table in the same cycle is kept.
   * - ``qp_state``
     - A pending entry drains in any cycle in which ``grant_q`` holds no QP
       of its half, and its half withholds candidates when it has waited 4
       cycles.
   * - ``bank_pick``
     - At G2 of a grant, ``cl`` becomes the charged credit plus a credit
       record entering in that cycle, less the grants of the QP in G1 and
       G0, saturated at 3. Otherwise ``grant_q`` lowers it (not below 0)
       and a credit record then raises it.
   * - ``bank_pick``
     - In one cycle, a grant's clear of ``tz`` comes first, an expiry sets
       it, and a lane write of a nonzero delay clears it again.
   * - ``bank_pick``
     - For the QP in ``grant_q``, P1 uses ``tz & zd & cl >= 2`` and stays
       ready with ``cl = 3``. Others stay ready with ``tz & zd & cl >= 2``.
       ``zd`` reads as 0 while a BECN is pending.
   * - ``bank_pick``
     - Half h withholds its candidates in phase h of the withhold period,
       so that a bank never loses both halves in one cycle.
   * - ``timer_bank``
     - An expiry is ignored for a lane written in the previous cycle, as
       well as for a QP in G0 to G4.
   * - ``timer_bank``
     - When a BECN enters the pending table, its QP's lane is reloaded with
       a nonzero delay and ``tz`` is cleared in that cycle. G4 writes the
       lane only for a nonzero delay or a grant that cleared ``tz``.

A QP can still be granted in the cycle in which its BECN enters the pending
table and in the next, since those grants come from candidates formed
before it. From the cycle after that, it is not granted until the reloaded
delay has run.

Results
-------

.. list-table:: ``make model``, one core
   :header-rows: 1

   * - run
     - states
     - time
     - verdict
   * - ``link_credit``
     - 183,898
     - 2 s
     - pass
   * - ``pick_class``
     - 315,700
     - 79 s
     - pass
   * - ``pick_becn``
     - 658,355
     - 140 s
     - pass

Counterexamples
---------------

Each counterexample below is kept as a run of
``make model-counterexamples`` with its rule taken out, and is a test that
the testbench must run.

**Stale FCCL after a core reset** (``link_credit_no_holdoff``,
``link_credit_short_holdoff``). A packet of one block is in the partner's
buffer when the core is reset. FCCL records of 4 blocks, formed before the
partner loaded ABR from the new FCTBS, are still on the way back. Without a
hold-off, or with one that ends when the partner has loaded the new FCTBS
but before those records are back, the first of them initializes the class
with 4 blocks against 3 free ones, and the fourth block overdraws the
buffer. Test: reset the core while the partner holds packets and while its
older FCCL records are in flight, and check that no class is ok until the
first record after the hold-off, and that the partner's buffer is never
overdrawn.

**FCTBS counting untransmitted descriptors** (``link_credit_fctbs_sent``).
A one-block descriptor is accepted at the east port (sent total 1) and the
MAC reports FCTBS = 1 while the builder still holds it. The partner loads
ABR = 1 and then adds the same block when it arrives, so its next FCCL is
one block too high and the following grants overdraw the buffer. Test:
stall the builder with descriptors accepted, and check that the FCTBS sent
on the link equals the blocks transmitted and that the partner's buffer is
never overdrawn.

**Totals too narrow** (``link_credit_narrow``). With 2-bit totals the ok
test wraps for a full buffer and no grant is ever made. Test: run each VL
past a wrap of every 12-bit total (4096 blocks) with the partner's buffer
at its largest.

**Drain write followed by a grant read** (``pick_no_forward``). Cycle 3: a
credit record for QP 0 enters the pending table and P2 loads QP 0 into
``grant_q``. Cycle 4: half 0's read slot is free, so the entry drains
through G1. Cycle 5: the drain merges the record and writes credit 2, while
the grant is in G1. Cycle 6: the grant's G2 reads the word before the
cycle-5 write is visible and, without forwarding, writes credit 0, so the
record is lost. Test: a credit record for a QP timed so that its drain
writes the state word in the cycle before a grant of the same QP reaches
G2, with credit totals checked.

**Timer scan reading a lane written one cycle before**
(``pick_no_scan_guard``). Cycle 1: a BECN for QP 0 enters the pending table,
and the reload writes a nonzero delay into lane 0 and clears ``tz``. Cycle
2: the scan of bank 0's timer word returns the word read before that write,
which shows the lane expired, so ``tz`` is set. Cycle 3: QP 0 becomes a
candidate. Cycle 4: P2 grants it while its delay runs. A G4 reload
is exposed in the same way and is covered by the same rule. Test: a BECN reload and a G4 reload of a QP, each followed in the next
cycle by the scan of that QP's timer word, with the delays checked.

**Wait bound** (``pick_wait_bound``). At two banks and a withhold period of
3, QP 0 can be ready for 6 cycles in a row without a grant, through the
withhold phase, the bank pointer and the bank round robin. This bound is a
property of the model's sizes. The testbench checks the round-robin bounds
that the specification states.

Pick pointers
-------------

``model/pointers/pick_pointers.sv`` holds the round robins of bank 0's pick
and the grant arbiter at reduced size, and proves the scheduling bound of the
interface manual (Scheduling, Bounds) with ABC's PDR engine under
SymbiYosys. One clock cycle is one cycle of the design. The pick of cycle t
is registered in ``cand``, P2 loads ``grant_q`` at the end of t + 1, and the
grant moves the pointers at the end of t + 2, so the picks of t + 1 and
t + 2 still use the old pointers, as in the RTL. In every cycle the ready
bits of all QPs, the withhold of either half, the other bank's request, a
reload slot and the refusal of either candidate at P2 (a class or port mask,
or the QP in ``grant_q`` that does not stay) are free. The watched QP is
chosen at the start, becomes ready in any cycle and stays ready until its
grant, and it is never refused. Reload slots and picks of the other bank are
not counted, since the bound counts bank 0's grants.

A half holds ``HALF_GROUPS`` groups of ``HALF_MEMBERS`` QPs, so n =
``HALF_GROUPS`` × ``HALF_MEMBERS`` QPs, against 8 groups of 16 in the
design. ``POINTER_RULE`` selects the pointer rule:

.. list-table:: Pointer rules
   :header-rows: 1

   * - rule
     - pick and pointers
   * - 0
     - released: one round robin over the bank in groups of neighbouring
       QPs of both halves, the pointers moved to grant + 1
   * - 1
     - released search, pointers set to the first QP that the withhold hid
       ahead of the granted one
   * - 2
     - released search, pointers left in place once after a grant from a
       pick with a withhold, built from ``grant_q``, the withhold flags
       delayed to the grant and the pointers alone
   * - 3
     - a round robin of its own in each half, the half not granted last
       first (release 2.2)

Two properties are asserted: the watched QP is granted before bank 0 has
made ``BOUND`` grants from picks in which its half offers candidates, and,
for rule 3, the other half takes at most three of those grants in a row.
With ``FREE_WITHHOLD`` at 0 the withholds are the fixed ones alone, one
pick in eleven for each half at phases chosen at the start, and with
``QUIET`` at 1 there are no reload slots and a candidate is refused only as
the QP in ``grant_q`` that does not stay.

.. list-table:: ``make model-pointers``, one core
   :header-rows: 1

   * - run
     - size (groups × QPs)
     - rule, withholds
     - bound
     - time
     - verdict
   * - ``split_1x4``
     - 1 × 4
     - 3, free
     - 21
     - 13 s
     - proved
   * - ``split_4x1``
     - 4 × 1
     - 3, free
     - 21
     - 12 s
     - proved
   * - ``split_2x2``
     - 2 × 2
     - 3, free
     - 21
     - 15 s
     - proved
   * - ``split_2x2_tight``
     - 2 × 2
     - 3, free
     - 20
     - 4 s
     - fails at cycle 29, as it must
   * - ``released_fixed_withhold``
     - 2 × 2
     - 0, fixed only, quiet
     - 100
     - 31 s
     - fails at cycle 154, as it must
   * - ``hold_hidden``
     - 2 × 2
     - 1, free
     - 100
     - 4 s
     - fails at cycle 151, as it must
   * - ``hold_once``
     - 2 × 2
     - 2, free
     - 100
     - 5 s
     - fails at cycle 223, as it must

A run passes only on the verdict that it expects. An unknown answer, an
error or a run past 600 s fails the target.

The smallest bound that rule 3 holds was found at each size by proving one
bound and finding a counterexample one below it.

.. list-table:: Smallest bound of rule 3, free withholds
   :header-rows: 1

   * - size (groups × QPs)
     - n
     - smallest bound
     - 6n − 3
   * - 1 × 1
     - 1
     - 3
     - 3
   * - 1 × 2, 2 × 1
     - 2
     - 9
     - 9
   * - 1 × 3, 3 × 1
     - 3
     - 15
     - 15
   * - 1 × 4, 2 × 2, 4 × 1
     - 4
     - 21
     - 21
   * - 1 × 5, 5 × 1
     - 5
     - 27
     - 27
   * - 2 × 3, 3 × 2
     - 6
     - 33
     - 33
   * - 2 × 4, 4 × 2
     - 8
     - 45
     - 45

At every size the smallest bound is 6n − 3, whatever the grouping, and the
design's figure, 765, is that form at n = 128. It holds three grants of
each other QP of the half (the grant and two more at zero delay, from the
two picks that still use the pointers from before it), as many of the other
half (the half in turn changes with the same delay), and three grants of the
other half ahead of the first of the watched QP's half. A pick on old
pointers can move a pointer back, so one QP can take more than three grants
(the model shows up to six at n = 4), but the total does not exceed 6n − 3
at any size checked. The proofs took from under a second at n = 1 to about
25 minutes at n = 6 and 22 and 32 minutes at n = 8 on one core, so the runs
of ``make model-pointers`` stop at n = 4, and the larger sizes were run by
hand with the same model. The
full size, 8 groups of 16, is beyond the prover, and the pick's unit sweep
checks the bound there instead (worst count 638 of 765).

The released rule has no bound. With the fixed withhold alone and no reload
or mask, the counterexample passes the watched QP 101 times, where rule 3
holds 21. Its round of grants settles on a length that meets the watched
QP's withheld cycle at every visit of its group, the fault of release 2.1
(Bawku-TG design review, P9).

No rule that keeps the released search can hold a bound counted in the
picks in which the watched QP's half offers candidates, whatever it is built
from. Take QPs q, x and y of one group, in that order, q in the even half
and x and y zero-delay QPs of the odd half. Whenever the pointer lies where
q would be the first candidate, the even half is withheld, so x is found
instead, and otherwise the even half is offered and x or y comes first. To
serve y, a rule must sooner or later move the pointer between x and y, and
every such pick is one in which q's half offers candidates and q is not
granted. The count therefore grows without end while q waits. Rule 2 is the
rule of this kind that can be built from ``grant_q``, the delayed withhold
flags and the pointers, and its counterexample is of this form. Rule 1
fails in the other way. Under a sustained withhold of one half, one
zero-delay QP of the other half takes every grant of the bank. The fix
therefore changes the search itself, which an ECO on the routed layout
cannot do within P1's slack, and it was made in the sources.

Left out: the per-QP state (ready bits are free), the bank count beyond two
(the other bank is one free request, and the bound counts bank 0's grants),
the class of each QP (a refusal is free), and the data of the pipeline.
