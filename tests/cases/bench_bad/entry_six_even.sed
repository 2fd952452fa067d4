# credit entry 6 taken as an even QP's by the drain search of both halves, in every bank
s/        if (credit_ready\[e\] && credit_qp\[e\]\[0\] == h\[0\]) begin/        if (credit_ready[e] \&\& (e == 6 ? 1'b0 : credit_qp[e][0]) == h[0]) begin/
