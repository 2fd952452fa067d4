# the records' bookings no longer withhold a grant cycle of their half
s/|| withhold_record\[\([01]\)\];/;/
