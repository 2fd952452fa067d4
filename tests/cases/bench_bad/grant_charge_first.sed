# a grant's slot charges the credit before it adds the pending credit, so
# credit 1 and a pending 65,535 give 65,535 and no clip
s/word_out\[h\]\[39:24\] = credit_wide\[16\] ? 16'hfffe :/word_out[h][39:24] = credit_wide[16] ? 16'hffff :/
s/g2_credit_carry\[h\] = credit_wide\[16\];/g2_credit_carry[h] = credit_wide[16] \&\& !(g2_kind[h] == KIND_GRANT \&\& credit_less == 16'hffff);/
