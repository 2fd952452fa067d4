# usage, from the repository's root, with the words in SCRIPT_ARGS:
#   SCRIPT_ARGS="model|block func|shift SS|TT|FF HANDOFF_DIR INTEGRATION_SDC FIGURES [VIEW_CORNER]" sta -no_splash -exit scripts/handoff_check.tcl
# model times the view of the mode at VIEW_CORNER (default: the corner) as
# the one instance of a top, block the final netlist on its SPEF. make
# handoff-check runs the block in shift with the router's timer.

source flow/config.tcl
set arguments [expr {[info exists ::env(SCRIPT_ARGS)] ? $::env(SCRIPT_ARGS) : {}}]
if {[llength $arguments] ni {6 7}} {
    error "handoff_check: SCRIPT_ARGS must give model or block, the mode, the corner, the handoff folder, the integration SDC and the figures file"
}
lassign $arguments kind mode corner handoff_dir integration_sdc figures_file view_corner
if {$view_corner eq ""} { set view_corner $corner }
if {$kind ni {model block}} { error "handoff_check: $kind is neither model nor block" }
if {$mode ni {func shift}} { error "handoff_check: mode $mode is neither func nor shift" }
if {$corner ni {SS TT FF}} { error "handoff_check: corner $corner is not SS, TT or FF" }
set spef_corner [dict get {SS slow TT slow FF fast} $corner]
set netlist $handoff_dir/$top.v
set liberty $handoff_dir/$top[expr {$mode eq "shift" ? "_shift" : ""}]_$view_corner.lib
set spef_file $handoff_dir/$top.$spef_corner.spef
set needed [list $netlist $integration_sdc]
if {$kind eq "model"} { lappend needed $liberty } else { lappend needed $spef_file }
foreach file $needed {
    if {![file exists $file]} { error "handoff_check: $file is missing" }
}
file delete $figures_file

proc read_kit {corner groups} {
    foreach flavour {LVT SLVT RVT} {
        foreach group $groups {
            read_liberty [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
        }
    }
}

# design
if {$kind eq "model"} {
    # the kit's buffers give the ports' driving cell
    read_kit $corner INVBUF
    read_liberty $liberty

    # one instance, its pins tied to ports of the same names
    set ports {}
    set declarations {}
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;} $line -> direction range name]} {
            lappend ports $name
            lappend declarations "  $direction $range $name;"
        } elseif {[llength $ports] && [regexp {^\s*\S+\s+\S+\s*\(} $line]} {
            break
        }
    }
    close $file
    if {![llength $ports]} { error "handoff_check: no port declarations in $netlist" }
    set wrapper [file rootname $figures_file]_top.v
    set file [open $wrapper w]
    puts $file "module ${top}_top ([join $ports {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $top u_block ([join [lmap name $ports { string cat . $name ( $name ) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${top}_top
} else {
    read_kit $corner {SEQ INVBUF SIMPLE AO OA}
    foreach master $macro_masters {
        read_liberty $platform/lib/NLDM/$master.lib
    }
    read_verilog $netlist
    link_design $top
    read_spef $spef_file
}

set ::block_corner $corner
set ::block_mode $mode
read_sdc $integration_sdc

# figures, in ps: inputs one by one, outputs in one search a side
proc worst_from {port side} {
    set worst {}
    foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {[string is double -strict $slack] && (![llength $worst] || $slack < $worst)} { set worst $slack }
    }
    return $worst
}
proc figure {value} {
    if {$value eq ""} { return - }
    format %.2f $value
}
set outputs {}
foreach side {max min} {
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack]} continue
        set name [get_full_name [get_property [lindex [get_property $path_end points] end] pin]]
        if {[dict exists $outputs $name $side] && [lindex [dict get $outputs $name $side] 0] <= $slack} continue
        dict set outputs $name $side [list $slack [get_property [lindex [get_property $path_end points] end] arrival]]
    }
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set lines [list "# $kind $mode $corner view $view_corner"]
foreach entry [lsort -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
    lassign $entry name port
    if {[get_property $port direction] eq "input"} {
        if {$name in $clock_ports} continue
        lappend lines "$name in [figure [worst_from $port max]] [figure [worst_from $port min]] - -"
    } else {
        set setup [expr {[dict exists $outputs $name max] ? [dict get $outputs $name max] : {}}]
        set hold [expr {[dict exists $outputs $name min] ? [dict get $outputs $name min] : {}}]
        lappend lines "$name out [figure [lindex $setup 0]] [figure [lindex $hold 0]]\
            [figure [lindex $setup 1]] [figure [lindex $hold 1]]"
    }
}
set file [open $figures_file.part w]
puts $file [join $lines \n]
close $file
file rename -force $figures_file.part $figures_file
puts "handoff check: $kind in $mode at $corner, [expr {[llength $lines] - 1}] ports, figures in $figures_file"
