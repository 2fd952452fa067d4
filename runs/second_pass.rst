Second pass on the scheduler core
=================================

The first pass was 4 times the estimated size and missed the period by about 580 ps in the synthesis estimate, on P1 and on P2. Its P2 read each bank's per-QP class, stays and live flops through a 256-to-1 select, because ``cand`` held only the QP number.

Changes
-------

* ``cand`` registers QP, class and the stays bit at the bank's inner edge, as planned, so P2 has no 256-to-1 select.
* Each bank predecodes the grant in its own registers, keeps a registered class-ok flag per QP, and has per-group copies of the withhold flags.
* The G2 forward match and the pending-entry lookup are found at G1, the zero-delay test moved to G3, and the link-credit release is computed at G2.
* The round robin within a bank is two-level: a group pointer and one pointer in each group of 16 QPs. A QP that stays ready is served within 256 of its bank's grants.
* The expiry scan ignores a lane written in the cycle before, which the pick-pipeline model had shown to be needed (stale-scan counterexample).
* Register groups of eight flops or more with a common enable are clock-gated: 200 gates at three banks, against 13 before.

Results
-------

Figures are module by module, each synthesized alone at three banks, and totals from the project's synthesis script.

=================== ========= =========
Module              First     Second
=================== ========= =========
bank_pick           27,397    25,215
qp_state            6,686     6,457
bank, own logic     2,717     2,724
timer_bank          644       631
link_credit, each   3,831     2,706
congestion_unit     2,716     2,673
config_decode       1,687     1,157
Whole, 3 banks      135,512   118,130
=================== ========= =========

The synthesis estimate met 0.8 ns at three banks with 3 ps to spare, and missed it by 80 ps at eight. Its plain path report, which buffers no fan-out, still read −344 ps, with high-fan-out nets first (the reset-sweep flag into the timer write mask, the record QP into the pending tables).

What stays open: the bank is still about 32,000 cells, of which the per-QP flops and their inverters are 5,400, the candidates' class selects 3,600, the per-QP class select 3,300, the search 3,000 and the QP_CONTROL read select 1,200. No further cut was found that keeps the function.
