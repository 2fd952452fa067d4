# Two passes over one netlist: the first finds the output nets of the
# credit_clipped flag registers, the second ties every other load of them to
# the flags' idle value (QN at 1), so that no clip reaches ERRORS bit 5.
FNR == 1 { pass++ }
/^ [A-Za-z0-9_]+ / { in_flag = ($0 ~ /clip_seen/) }
pass == 1 && in_flag && match($0, /\.QN\([^)]*\)/) { cut["(" substr($0, RSTART + 4, RLENGTH - 5) ")"] = 1 }
pass == 2 {
    if (!in_flag) {
        for (net in cut) {
            at = index($0, net)
            if (at > 0) {
                $0 = substr($0, 1, at - 1) "(1'b1)" substr($0, at + length(net))
                changed++
            }
        }
    }
    print
}
END { if (changed == 0) { print "clip_set_cut: no load of a flag found" > "/dev/stderr"; exit 1 } }
