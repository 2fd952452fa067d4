# the stays bit of a QP granted in the pick's cycle never set, over every QP of every bank
s/      three    = level\[i\]\[2\] || (level\[i\]\[1\] && level\[i\]\[0\]);/      three    = 1'b0;/
