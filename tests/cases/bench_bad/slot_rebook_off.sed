# a booked slot that a reload or ring access takes is not booked again
s/slot_missed\[h\] = booked_slot\[h\]\[3\] && waiting_valid\[h\] && (!slot_free\[h\] || slot_ring\[h\]);/slot_missed[h] = 1'b0;/
