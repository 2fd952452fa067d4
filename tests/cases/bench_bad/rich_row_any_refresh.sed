# every refresh takes the half's rich row, a drain or ring read of another QP too
s/taken  = refresh_valid\[h\] && (refresh_grant\[h\] || holder || rich_idle\[h\] == RICH_IDLE || rich_count\[h\] == 3'd0);/taken  = refresh_valid[h];/
s/if (refresh_valid\[h\] && (refresh_grant\[h\] || refresh_row\[h\] == rich_row\[h\])) begin/if (refresh_valid[h]) begin/
