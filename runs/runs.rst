Runs
====

One line for each run that decided something. Slacks are at SS in the functional mode. Runs that stop at placement are timed on ideal clocks with the planned offsets, so their hold figure says little, and they have no routing overflow or DRC count. Area is that of the cells and macros.

=================================== =============== ========= =========== ========= ========== ========== ===========
Run                                 Stage reached   WNS (ps)  TNS (ps)    Hold (ps) Overflow   DRC count  Area (um²)
=================================== =============== ========= =========== ========= ========== ========== ===========
placement.rst, first run            placement       −82.7     −2,892.6    +7.9      not routed not routed 17,080
placement.rst, final run            placement       +38.1     0           +19.0     not routed not routed 17,143
placement, RTL of 4920a03           placement       +28.2     0           not read  not routed not routed 17,265
=================================== =============== ========= =========== ========= ========== ========== ===========
