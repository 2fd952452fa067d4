# u_ring_node.frame[22] and frame[23] trade places on the ring chain, which
# keeps every chain's length
s/ \\u_ring_node\.frame\[22\]\$_DFFE_PP_ / \\u_ring_node.frame[swap]$_DFFE_PP_ /
s/ \\u_ring_node\.frame\[23\]\$_DFFE_PP_ / \\u_ring_node.frame[22]$_DFFE_PP_ /
s/ \\u_ring_node\.frame\[swap\]\$_DFFE_PP_ / \\u_ring_node.frame[23]$_DFFE_PP_ /
