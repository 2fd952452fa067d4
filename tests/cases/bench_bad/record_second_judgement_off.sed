# a record taken to merge is never judged again, so one whose entry an access clears in t + 2 books nothing
s/record_new\[p\] = record_here\[p\] && !early_booked\[p\] && !merges;/record_new[p] = 1'b0;/
