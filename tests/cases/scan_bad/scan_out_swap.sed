# chains 3 and 4 leave through each other's scan outputs
s/\.Y(scan_out\[3\])/.Y(scan_out[four])/
s/\.Y(scan_out\[4\])/.Y(scan_out[3])/
s/\.Y(scan_out\[four\])/.Y(scan_out[4])/
