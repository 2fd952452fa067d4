Runs
====

One line for each run that decided something. Slacks are at SS in the functional mode unless marked. Runs that stop at placement are timed on ideal clocks with the planned offsets, so their hold figure says little, and they have no routing overflow or DRC count. Routed runs are timed by the whole sign-off run on its own extraction, and their hold figure is the worst over both modes and all corners. Overflow counts tracks over the real capacity after global routing (the router's 75% adjusted capacity is exceeded on 139 to 437 gcell edges up to release 1.2 and on 2,093 in the release 2.0 layout, all with free tracks, which runs/grt_congestion.rst locates). The DRC count is the router's, then the kit deck's judged markers. Area is that of the cells and macros.

=================================== =============== ========= =========== ========= ========== ========== ===========
Run                                 Stage reached   WNS (ps)  TNS (ps)    Hold (ps) Overflow   DRC count  Area (um²)
=================================== =============== ========= =========== ========= ========== ========== ===========
placement.rst, first run            placement       −82.7     −2,892.6    +7.9      not routed not routed 17,080
placement.rst, final run            placement       +38.1     0           +19.0     not routed not routed 17,143
placement, RTL of 4920a03           placement       +28.2     0           not read  not routed not routed 17,265
first_signoff.rst, first run        GDS, sign-off   +15.1     0           −46.3 sh  0          0 / 87     17,580
first_signoff.rst, second run       GDS, sign-off   met       0           −22.8 sh  0          0 / 0      17,473
first_signoff.rst, third run        GDS, sign-off   −6.0      −10.8       −30.0 sh  0          0 / 0      17,814
first_signoff.rst, fourth run       GDS, sign-off   +10.2     0           −0.1 sh   0          0 / 0      17,882
first_signoff.rst, fifth run        GDS, sign-off   +10.2     0           +10.1     0          0 / 0      17,882
first_signoff.rst, sixth run        GDS, sign-off   +10.2     0           +10.1     0          0 / 0      17,882
closure.rst, grid trial             GDS, ir only    +11.3 fl  0           +13.5 fl  0          0 / 0      17,955
closure.rst, closure run            GDS, sign-off   +7.8      0           +13.6     0          0 / 0      17,898
pin_plan.rst, first run             GDS, flow only  +5.0 fl   0           +10.5 fl  0          0 / -      17,989 fl
pin_plan.rst, second run            GDS, slack only +4.9      0           +10.6     0          0 / -      18,007 fl
release_1_1.rst, 1.1 run            GDS, sign-off   +4.9      0           +10.6     0          0 / 0      18,007 fl
release_1_1.rst, release commit     GDS, sign-off   +4.9      0           +10.6     0          0 / 0      18,007 fl
eco_credit_clipped.rst, first run   ECO, flow only  −151.1 fl not read    +10.6 fl  not run    0 / -      not read
eco_credit_clipped.rst, second run  ECO, flow only  −117.5 fl not read    −6.3 fl   not run    0 / -      not read
eco_credit_clipped.rst, fourth run  ECO, flow only  −72.3 fl  not read    +7.8 fl   not run    0 / -      not read
eco_credit_clipped.rst, fifth run   ECO, flow only  +4.0 fl   not read    +10.6 fl  not run    0 / -      not read
eco_credit_clipped.rst, sixth run   ECO, sign-off   +5.0      0           +10.6     not run    0 / 0      18,040
eco_credit_clipped.rst, 1.2 run     ECO, sign-off   +5.0      0           +10.6     not run    0 / 0      18,040
power_recovery.rst, first layout    GDS, sign-off   +2.3      0           +14.7     0          0 / 0      17,955
power_recovery.rst, second layout   GDS, flow only  −4.5 fl   not read    +13.2 fl  0          0 / -      not read
power_recovery.rst, third layout    GDS, sign-off   +21.1     0           +12.3     0          0 / 0      18,051
power_recovery.rst, 2.0 run         GDS, sign-off   +21.1     0           +12.3     0          0 / 0      18,051
bench_clock_relations.rst, 2.1 run  GDS, sign-off   +21.1     0           +12.3     0          0 / 0      18,051
pick_fairness.rst, first run        GDS, sign-off   +9.7      0           +15.2     0          0 / 0      17,909
pick_fairness.rst, 2.2 run          GDS, sign-off   +9.7      0           +15.2     0          0 / 0      17,909
release_2_3.rst, first trial        GDS, flow only  −38.1 fl  −432.0 fl   +10.3 fl  0          0 / -      18,272 fl
release_2_3.rst, second trial       GDS, flow only  +14.9 fl  0           +11.3 fl  0          0 / -      not read
release_2_3.rst, third trial        GDS, flow only  +5.1 fl   0           +9.5 fl   0          0 / -      18,322 fl
release_2_3.rst, first 2.3 run      GDS, sign-off   +10.5     0           +8.5      0          0 / 0      18,322 fl
release_2_3.rst, 2.3 run            GDS, sign-off   +7.7      0           +11.1     0          0 / 0      18,298 fl
release_2_4.rst, first trial        placement       −9.1 pl   −42.6 pl    +19.1 pl  not routed not routed 18,484 fl
release_2_4.rst, second trial       GDS, slack only +7.9      0           +9.6      0          0 / -      19,085 fl
release_2_4.rst, third trial        GDS, flow only  +6.5 fl   0           +10.4 fl  0          0 / -      19,067 fl
release_2_4.rst, 2.4 run            GDS, sign-off   +11.6     0           +8.6      0          0 / 0      19,067 fl
release_2_5.rst, first trial        GDS, slack only +10.5     0           +10.6     0          0 / -      19,586 fl
release_2_5.rst, 2.5 run            GDS, sign-off   +10.5     0           +10.6     0          0 / 0      19,586 fl
=================================== =============== ========= =========== ========= ========== ========== ===========

"sh" marks a hold figure from the shift mode, "fl" a figure from the flow's own report and "pl" one from its placement report, which the trial run did not have timed by sign-off. A run timed by sign-off's slack check alone has no kit DRC count ("-"). The second run's functional setup passed at every corner; its report was lost when the run was stopped, so its figure is not given. The layouts of runs/power_recovery.rst are timed in the functional mode; their power is in that record.
