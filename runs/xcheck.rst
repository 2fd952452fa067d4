Four-state check after reset
============================

``make xcheck`` ran on the RTL of commit 4920a03 in the four-state simulator, in about 1.3 s. Both resets were held low from time 0 for 4 ring_clk cycles with the other inputs unknown, then released together. From cycle 320 after the release to cycle 8319 no checked output was unknown: the east valids, the blocks-sent totals and the scan outputs in every core cycle, the ring strobe in every ring cycle, and each descriptor and ring byte while its valid or strobe was set. All 16 ring commands were answered, and each port presented 100 descriptors. The east valids and blocks-sent totals were last unknown 3 core cycles after ``core_rst_n`` fell.

``make xcheck-bad`` removes the reset of the blocks-sent counters in a copy of the link-credit tracker, and the check then fails with 16,004 unknown samples, the first on ``west0_blocks_sent`` at cycle 320.

Weaknesses
----------

* A clock gate whose enable lacks its reset term is not caught. During reset its gated clock goes from 0 to unknown, which the simulator takes as a rising edge, so the register still loads its reset value. A first bad case of that kind passed. Only a netlist run from a random state would show it.
* An unknown reset inside an ``if`` takes the else branch, so some outputs read known a little earlier here than they would in hardware.
* The check runs on the RTL only, with one seed and no stall, BECN, credit record or nonzero delay.
