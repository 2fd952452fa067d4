# the core clock mux's scan clock input tied to 0, so the core stops in test mode
/u_core_clock_mux (/,/);/ s/\.clock1 (scan_clk)/.clock1 (1'b0)/
