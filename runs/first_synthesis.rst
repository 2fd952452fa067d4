First synthesis and the bank count
==================================

The first synthesis ran on the first-pass RTL (commit 366a79e) with the project's synthesis script at medium effort, at SS, with every register kept by name. It was run at the planned eight banks and again at three.

========== ========= ========= ============== ===================================
NUM_BANKS  Cells     Registers Area (um2)     Worst slack, synthesis estimate
========== ========= ========= ============== ===================================
8          327,307   33,573    53,290         −736 ps
3          135,512   15,048    22,707         −475 ps
========== ========= ========= ============== ===================================

The area includes the macros (13,644 um2 at eight banks, 6,152 at three). The two points give about 38,400 cells per bank and about 20,400 outside the banks. Of a bank's cells about 26,400 were the pick unit, whose per-QP flops (9 for each of 256 QPs) account for only 2,300. The estimate of 80,000 cells at eight banks allowed about 10,000 cells per bank. The difference lies in per-QP logic that the estimate did not count: the class-ok select, the next-state logic of ``tz``, ``cl`` and ``zd``, the read-back select of QP_CONTROL, and a 256-to-1 select that the first pass had put on the P2 path.

The second pass (second_pass.rst) removed the select from P2 and other waste, and gave about 32,000 cells per bank.

Bank count
----------

The bank count is set to come nearest 80,000 cells, within 3 to 10, and may go below that range where three banks give more than the sign-off command fits on this machine in one level (about 110,000 synthesized cells on ASAP7). After the second pass:

========== ========= ========= ============== =============================== ========================
NUM_BANKS  Cells     Registers Area (um2)     Worst slack, synthesis estimate Run
========== ========= ========= ============== =============================== ========================
8          287,449   36,436    49,915         −80 ps                           second pass
3          118,130   16,096                   +3 ps                            second pass
2          85,386    12,028    15,514         +6 ps                            build of commit below
========== ========= ========= ============== =============================== ========================

Three banks give 118,130 cells, above what fits, so the design goes on at ``NUM_BANKS`` = 2, the nearest to 80,000. That gives 512 QPs and 14 macros instead of the planned 2,048 and 38. The grant rate stays at one per cycle, because one bank alone sustains it. The bench and the layout use this value, and the RTL still builds and lints at 3, 8 and 10 banks.
