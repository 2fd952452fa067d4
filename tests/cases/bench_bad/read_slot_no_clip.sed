# a ring read of QP_STATE adds the pending credit without flagging the clip
s/g3_keeps_credit\[h\] <= g2_kind\[h\] != KIND_WRITE;/g3_keeps_credit[h] <= g2_kind[h] != KIND_WRITE \&\& g2_kind[h] != KIND_READ;/
