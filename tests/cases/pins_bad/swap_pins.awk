# awk -v first=NAME -v second=NAME -f swap_pins.awk placed.def placed.def > bad.def
# The DEF is read twice: once for the two pins' placements, then to write it
# with the placements exchanged.
function placement_line(line) { return line ~ /^ *\+ (FIXED|PLACED|COVER) \(/ }

/^PINS / { in_pins = 1 }
/^END PINS/ { in_pins = 0 }
in_pins && $1 == "-" { pin = $2 }

FNR == NR {
    if (in_pins && placement_line($0)) {
        if (pin == first) { first_place = $0; found++ }
        if (pin == second) { second_place = $0; found++ }
    }
    next
}

FNR == 1 && found != 2 {
    print "swap_pins: " first " and " second " not both placed in the PINS section" > "/dev/stderr"
    exit 1
}
in_pins && placement_line($0) && pin == first { print second_place; next }
in_pins && placement_line($0) && pin == second { print first_place; next }
{ print }
