# the core is ready about 600 cycles after the reset instead of 259
s/core_ready <= init_count\[8\];/core_ready <= init_count[8] \&\& since_reset > 16'd600;/
