Mutants, first run
==================

The sign-off command's mutant check ran on commit 4920a03, the first commit on which every bench run passes. It drew 30 mutants over all modules and 20 more in control logic, and ran the twelve bench runs against each (8 minutes on this machine).

============= ======== ========= ===========
Draw          Caught   Share     Needed
============= ======== ========= ===========
All modules   20 of 30 66.7%     85%
Control logic 8 of 20  40%       70%
============= ======== ========= ===========

Two more mutants were proved to change no output. The survivors fall into a few groups:

* Single QPs and table entries that no run uses: a grant decode stuck on for QP 215 of bank 0, a control-write decode for QP 181, the clock gate of pending credit entry 5 of bank 1.
* The zero-delay clear that a CCT write raises during traffic, which no run makes on a port with zero-delay QPs.
* The top bit of a link-credit room sum, reached only with FCCL headroom above 1,024 blocks.
* End-to-end credit at its 65,535 saturation.
* The BECN hold and reload decode with several BECNs queued in one bank.
* One clock gate's clock stuck at 1, which changes power only and was not decided by the proof in its time.

The check stays on the pending list until the bench reaches these cases. Each survivor is answered by a test of the specified behaviour, never by a change of the design.

Second run
----------

The bench gained tests of the specified behaviour in five of its runs, still twelve in all: a CCT write during zero-delay traffic and single zero-delay QPs on port 1 (zero_delay), delays 1 and 2 in the paced bank (paced), FCCL headroom of 1,800 blocks on all eight classes of a port and committed totals past 4,096 (credit), bursts of eight credit records and eight BECNs to idle QPs of both halves, two records for one QP in one cycle and credit up to its saturation (overflow), and 22 QPs per bank covering every row and column of 16, with a credit record to every QP of the block and a BECN to every QP while its grants are in flight (saturate). All runs pass, in 27.7 s together on a quiet machine and 34.6 s under load.

============= ======== ========= ===========
Draw          Caught   Share     Needed
============= ======== ========= ===========
All modules   24 of 30 80%       85%
Control logic 13 of 20 65%       70%
============= ======== ========= ===========

The survivors that remain:

* One QP's pick flop (seven mutants), each on one QP of 512. It shows only when that QP is traffic-tested alone or its QP_CONTROL status is read. Reading QP_CONTROL for every QP of one bank caught one of them but took the bench to 42.8 s under load, over the 40 s budget, so it was taken out. Three of these only delay the QP by up to one visit, which the interface manual does not bound tightly enough to check.
* A pending-table drain row (three mutants). A wrong row only delays a drain, because any later access to the QP consumes the entry.
* The timer exclusion of lane 3 in bank 0 (one mutant). It needs a paced QP of that lane granted a few cycles before the scan reads its word, which fixed-phase traffic almost never gives.
* The BECN reload decode (two mutants). A second reload, or a reload with another stage's class, costs at most one grant cycle.
