# a ring write of QP_STATE flags the clip of the pending credit that it discards
s/g3_keeps_credit\[h\] <= g2_kind\[h\] != KIND_WRITE;/g3_keeps_credit[h] <= 1'b1;/
