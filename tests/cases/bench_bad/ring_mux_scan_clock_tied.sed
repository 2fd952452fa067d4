# the ring clock mux's scan clock input tied to 0, so the ring node stops in test mode
/u_ring_clock_mux (/,/);/ s/\.clock1 (scan_clk)/.clock1 (1'b0)/
