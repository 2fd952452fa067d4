# A threshold swap keeps the footprint and the pins, so its wires stay;
# every other change of a cell's footprint or place reroutes its nets.
proc footprint {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} cell
    list $cell [$inst getLocation] [$inst getOrient]
}
proc footprints {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set result [$inst getName] [footprint $inst]
    }
    return $result
}

# the nets of new, resized or moved cells lose their wires and are routed
# again
proc reroute_changes {before label} {
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "$label routes [dict size $touched] nets again"
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $::build_dir/5_3_eco_drc.rpt -verbose 1 -bottom_routing_layer M2 -top_routing_layer M7
}

# The cells that a repair inserted, by the names present before it (a
# dict such as footprints gives). The hold cells go to the stage's record
# for the cell report.
proc inserted {before} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} { lappend names [$inst getName] }
    }
    return $names
}

# hold cells: the platform bars the delay cells with the other *xp* cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
