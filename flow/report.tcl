set block [ord::get_db_block]
set report_file $build_dir/$report_name.rpt

# cells by threshold flavour, taps left out
set counts {L 0 R 0 SL 0}
set areas {L 0.0 R 0.0 SL 0.0}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
        dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
    }
}
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

sta::redirect_file_begin $report_file
puts [format "die %.3f x %.3f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "cells %d, area %.1f um2 without taps, fillers and macros" $cells $cell_area]
foreach flavour {L R SL} {
    puts [format "  %-2s %6d cells %5.1f%%, area %8.1f um2 %5.1f%%" $flavour [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $cells}] [dict get $areas $flavour] \
        [expr {100.0 * [dict get $areas $flavour] / $cell_area}]]
}
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
sta::redirect_file_end

# worst path into each register family, banks and bits folded together, with
# its logic depth, for the RTL owners
set families {}
set lines {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    regsub -all {\[\d+\]} $end {[*]} family
    regsub {\$[^/]*} $family {} family
    if {[dict exists $families $family]} continue
    dict set families $family 1
    set levels 0
    foreach point [get_property $path points] {
        if {[get_property [get_property $point pin] direction] eq "output"} { incr levels }
    }
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} { incr levels -1 }
    lappend lines [format "%9.1f %4d  %s -> %s" [get_property $path slack] $levels [get_full_name $start] $end]
    if {[llength $lines] >= 40} break
}
set paths_file [open $build_dir/${report_name}_paths.rpt w]
puts $paths_file "    slack levels  start -> end (worst path per endpoint family)"
puts $paths_file [join $lines \n]
close $paths_file
