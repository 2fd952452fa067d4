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
