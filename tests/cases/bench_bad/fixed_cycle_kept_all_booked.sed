# release 2.3's bookings before the filter, and the fixed withheld cycle kept against the other half's booking
s/ && !withhold_record\[[01]\])/)/
s/arriving\[p\] = early_new\[p\] && early_qp\[p\]\[0\] == h\[0\];/arriving[p] = early_valid[p] \&\& early_qp[p][11:8] == 4'(BANK) \&\& early_qp[p][0] == h[0];/
