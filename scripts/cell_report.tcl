# usage, from the repository's root, with the words in SCRIPT_ARGS:
#   SCRIPT_ARGS="build/bawku_tg/6_final.def build/bawku_tg/synth.v build/bawku_tg REPORT" \
#       openroad -no_splash -exit scripts/cell_report.tcl
# (make check-cells does this). The third word is the folder that holds the
# hold-cell records of the stages. It exits 0 when every target is met and 1
# otherwise.

source flow/config.tcl
set arguments [expr {[info exists ::env(SCRIPT_ARGS)] ? $::env(SCRIPT_ARGS) : {}}]
if {[llength $arguments] != 4} {
    error "cell_report: SCRIPT_ARGS must give the DEF, the synthesized netlist, the folder of the hold-cell records and the report"
}
lassign $arguments def_file netlist_file record_dir report_file
foreach file [list $def_file $netlist_file] {
    if {![file exists $file]} { error "cell_report: $file is missing" }
}

# limits
set hold_share_limit 7.0
set slvt_share_limit 28.0

# stages that repair hold, each with its record; an ECO adds its own
set hold_stages {cts cts_shift grt eco eco_shift}
if {[info exists ::env(HOLD_STAGES)]} {
    set hold_stages $::env(HOLD_STAGES)
}

read_lef $tech_lef
foreach flavour $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $def_file

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
proc area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# Hold cells are the instances that a stage's hold repair inserted, as its
# record lists them. A missing record or a line that is not one instance name
# fails the check, since the share would then be too low.
set recorded {}
set record_problems {}
foreach stage $hold_stages {
    set path [file join $record_dir hold_cells_$stage.txt]
    if {![file exists $path]} {
        lappend record_problems "$path is missing"
        continue
    }
    set record [open $path]
    set line_number 0
    while {[gets $record name] >= 0} {
        incr line_number
        if {![regexp {^\S+$} $name]} {
            lappend record_problems "$path line $line_number: '$name'"
            continue
        }
        if {![dict exists $recorded $name]} { dict set recorded $name $stage }
    }
    close $record
}

# cells by kind; taps, fillers, decaps and macros are counted apart
# A recorded cell that is not a buffer or delay cell means a record lists
# more than its repair inserted, and a cell named hold<n>, as hold repair
# names them, that is in no record means a record left cells out; both fail.
set left_out {taps 0 fillers 0 decaps 0 macros 0}
set macro_area 0.0
set cells 0
set cell_area 0.0
set slvt_cells 0
set hold_cells 0
set hold_area 0.0
set hold_by_stage {}
foreach stage $hold_stages { dict set hold_by_stage $stage 0 }
set hold_strangers {}
set unrecorded {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr left_out macros
        set macro_area [expr {$macro_area + [area $master]}]
        continue
    }
    switch [$master getType] {
        CORE_WELLTAP { dict incr left_out taps; continue }
        CORE_SPACER { dict incr left_out [expr {[string match DECAP* $name] ? "decaps" : "fillers"}]; continue }
    }
    incr cells
    set cell_area [expr {$cell_area + [area $master]}]
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt_cells }
    set inst_name [$inst getName]
    if {[dict exists $recorded $inst_name]} {
        incr hold_cells
        dict incr hold_by_stage [dict get $recorded $inst_name]
        set hold_area [expr {$hold_area + [area $master]}]
        if {![regexp {^(BUF|HB)} $name]} { lappend hold_strangers "$inst_name ($name)" }
    } elseif {[regexp {^hold\d+$} $inst_name]} {
        lappend unrecorded "$inst_name ($name)"
    }
}
if {!$cells} { error "cell_report: no standard cells in $def_file" }
set hold_gone [expr {[dict size $recorded] - $hold_cells}]

# utilization at start: synthesized cells and macros over the die, as the
# floorplan check counts them; at the end: placed cells and macros, with
# taps, fillers and decaps left out
set synthesized 0.0
set unknown {}
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> cell]} continue
    set master [$db findMaster $cell]
    if {$master ne "NULL"} {
        set synthesized [expr {$synthesized + [area $master]}]
    } elseif {$cell ne "module"} {
        dict incr unknown $cell
    }
}
close $netlist
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set start [expr {100.0 * $synthesized / $die_area}]
set final [expr {100.0 * ($cell_area + $macro_area) / $die_area}]

# report
set failures 0
set lines {}
proc say {line} {
    lappend ::lines $line
    puts $line
}
proc verdict {ok text {details {}}} {
    if {!$ok} { incr ::failures }
    say "[expr {$ok ? {PASS} : {FAIL}}] $text"
    foreach detail [lrange $details 0 9] { say "    $detail" }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
say "cell report: [file tail $def_file]"
say [format "standard cells %d, %.1f um2; left out: %d taps, %d fillers, %d decaps, %d macros" $cells $cell_area \
    {*}[dict values $left_out]]
say ""
say [format "%-34s %10s %10s" figure value limit]
say [format "%-34s %9.2f%% %9.1f%%" "hold-cell area share" $hold_share $hold_share_limit]
say [format "%-34s %9.2f%% %9.1f%%" "SLVT share of cells" $slvt_share $slvt_share_limit]
say [format "%-34s %9.1f%% %10s" "utilization, planned start" [expr {100.0 * $utilization}] -]
say [format "%-34s %9.1f%% %10s" "utilization at start" $start -]
say [format "%-34s %9.1f%% %10s" "utilization, final" $final -]
say ""
verdict [expr {![llength $record_problems]}] \
    "hold-cell records of [join $hold_stages {, }] in $record_dir: [llength $record_problems] problems" $record_problems
verdict [expr {$hold_cells > 0 && ![llength $hold_strangers]}] \
    [format "hold cells recorded and placed: %d, %.1f um2 (%s); %d recorded cells since removed, %d neither buffers nor delay cells" \
    $hold_cells $hold_area [join [lmap {stage count} $hold_by_stage { list $stage $count }] {, }] $hold_gone \
    [llength $hold_strangers]] $hold_strangers
verdict [expr {![llength $unrecorded]}] "cells named as hold cells but in no record: [llength $unrecorded]" $unrecorded
verdict [expr {$hold_share < $hold_share_limit}] [format "hold-cell area %.2f%% of standard-cell area, limit under %.0f%%" $hold_share $hold_share_limit]
verdict [expr {$slvt_share <= $slvt_share_limit}] [format "SLVT cells %d of %d, %.2f%%, limit %.0f%%" $slvt_cells $cells $slvt_share $slvt_share_limit]
verdict [expr {![dict size $unknown]}] "netlist cells without a LEF view: [dict size $unknown] kinds" [dict keys $unknown]
if {$failures} {
    say "cell report: $failures checks failed"
} else {
    say "cell report: all passed"
}
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines \n]
close $report
exit [expr {$failures ? 1 : 0}]
