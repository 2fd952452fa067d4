# a credit level that a refresh sets to four at most
s/result_level\[h\]      = (net > 4'd7) ? 3'd7 : net\[2:0\];/result_level[h]      = (net > 4'd4) ? 3'd4 : net[2:0];/
