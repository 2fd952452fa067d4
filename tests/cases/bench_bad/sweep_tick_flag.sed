# ticks during a running sweep leave one flag, so the next sweep lowers by one however many came
s/^\( *sweep_pending\[h\]\[p\] <= \)counted\[9\] ? 9'd511 : counted\[8:0\];$/\19'd1;/
