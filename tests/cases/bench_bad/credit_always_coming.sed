# every credit entry counts as having a record on its way, so it drains only in a withheld cycle's slot
s/if ((early_valid\[p\] && early_qp\[p\] == credit_qp\[e\]) || (incoming_valid\[p\] && incoming_qp\[p\] == credit_qp\[e\])) begin/if (1'b1) begin/
