# the timer memory's write clock gate is no longer held open during reset
s/\.gate_open     (rst),/.gate_open     (1'b0),/
