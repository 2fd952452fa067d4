# the timers' write clock gates, the only ones in a wrapper whose read clock
# runs free, are no longer held open in reset; the assertion reads the reset
# as before
s/\.enable      (write_enable || gate_open),/.enable      (write_enable || (gate_open \&\& GATE_READ_CLOCK)),/
