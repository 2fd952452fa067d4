# release 2.4's credit level without its extra credit row: a refresh sets it to three at most
s/result_level\[h\]      = (net > 4'd7) ? 3'd7 : net\[2:0\];/result_level[h]      = (net > 4'd3) ? 3'd3 : net[2:0];/
