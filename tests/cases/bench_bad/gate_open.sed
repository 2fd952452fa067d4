# the write clock gate of every 64 x 64 register file is held open
s/\.enable      (write_enable || gate_open),/.enable      (1'b1 || write_enable || gate_open),/
