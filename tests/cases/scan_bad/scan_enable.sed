# u_ring_node.frame[22] sits halfway along the ring chain; with its scan
# enable tied low it loads its functional input in shift, and the chain
# breaks there
/^ SDFH[^ ]* \\u_ring_node\.frame\[22\]\$_DFFE_PP_ /,/;/s/\.SE([^)]*)/.SE(1'b0)/
