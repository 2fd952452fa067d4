# a record merges whatever its half withholds in t + 1, so the drain of that slot can clear its entry and the second look books a cycle late
s/if ((g0_valid && grant_q_qp == early_qp\[p\]\[7:0\]) || withheld_slot\[early_qp\[p\]\[0\]\]\[2\]) begin/if (g0_valid \&\& grant_q_qp == early_qp[p][7:0]) begin/
