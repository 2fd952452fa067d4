# every refresh takes the half's rich row, a drain or ring read of another QP too
s/taken   = refresh_valid\[h\] && (refresh_grant\[h\] || holder || (wanted && free));/taken   = refresh_valid[h];/
