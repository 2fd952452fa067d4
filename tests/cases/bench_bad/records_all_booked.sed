# every credit or BECN record taken for a QP of the bank books a grant cycle, one that merges too
s/arriving\[p\] = early_new\[p\] && early_qp\[p\]\[0\] == h\[0\];/arriving[p] = early_valid[p] \&\& early_qp[p][11:8] == 4'(BANK) \&\& early_qp[p][0] == h[0];/
