# release 2.3's judgement: a held entry or a record ahead merges whatever the accesses of t + 1, grant_q and the next slot, and there is no second look
s/ahead = held && !access_clears(early_qp\[p\]\[7:0\], early_becn\[p\]);/ahead = held;/
/if ((g0_valid && grant_q_qp == early_qp\[p\]\[7:0\]) || withheld_slot\[early_qp\[p\]\[0\]\]\[2\]) begin/,+2d
s/record_new\[p\] = record_here\[p\] && !early_booked\[p\] && !merges;/record_new[p] = 1'b0;/
