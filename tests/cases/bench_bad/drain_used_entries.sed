# a half drains its lowest used entry, even one that an access clears in this cycle
s/if (becn_ready\[e\] && becn_qp\[e\]\[0\] == h\[0\]) begin/if (becn_used[e] \&\& becn_qp[e][0] == h[0]) begin/
s/if (credit_ready\[e\] && credit_qp\[e\]\[0\] == h\[0\]) begin/if (credit_used[e] \&\& credit_qp[e][0] == h[0]) begin/
