# a half's fixed withheld cycle no longer gives way to a cycle booked for the other half
s/ && !withhold_record\[[01]\])/)/
