# a drain in a free slot no longer passes over a QP with a record on its way
s/credit_ready\[e\] = credit_keep\[e\] && !(credit_coming && !slot_withheld\[credit_qp\[e\]\[0\]\]);/credit_ready[e] = credit_keep[e];/
s/becn_ready\[e\]   = becn_keep\[e\] && !(becn_coming && !slot_withheld\[becn_qp\[e\]\[0\]\]);/becn_ready[e]   = becn_keep[e];/
