# release 2.3's take of the extra credit row: any refresh while the row is idle or empty, and another QP's take marks it idle
s/taken   = refresh_valid\[h\] && (refresh_grant\[h\] || holder || (wanted && free));/taken   = refresh_valid[h] \&\& (refresh_grant[h] || holder || rich_idle[h] == RICH_IDLE || rich_count[h] == 3'd0);/
s/renewed = taken && (refresh_grant\[h\] || wanted);/renewed = taken \&\& refresh_grant[h];/
s/end else if (cleared_valid && cleared_qp == {rich_row\[h\], h\[0\]}) begin/end else if ((taken \&\& !holder) || (cleared_valid \&\& cleared_qp == {rich_row[h], h[0]})) begin/
