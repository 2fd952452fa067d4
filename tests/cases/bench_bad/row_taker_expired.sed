# a non-grant access takes the extra credit row only for a QP whose timer has expired, as before the mend
s/refresh_enabled\[h\] = enable\[{refresh_row\[h\], h\[0\]}\];/refresh_enabled[h] = enable[{refresh_row[h], h[0]}] \&\& timer_zero[{refresh_row[h], h[0]}];/
