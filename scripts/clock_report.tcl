# usage, from the repository's root, with the words in SCRIPT_ARGS:
#   SCRIPT_ARGS="func|shift SS|FF build/bawku_tg/6_final.def build/bawku_tg/6_final.spef REPORT" \
#       openroad -no_splash -exit scripts/clock_report.tcl
# (make check-clocks runs it at both corners in both modes). It exits 0 when
# every target is met and 1 otherwise. The word estimate in place of the SPEF
# takes placement parasitics instead, for development before routing only.

source flow/config.tcl
set arguments [expr {[info exists ::env(SCRIPT_ARGS)] ? $::env(SCRIPT_ARGS) : {}}]
if {[llength $arguments] != 5} {
    error "clock_report: SCRIPT_ARGS must give the mode, the corner, the DEF, the SPEF (or estimate) and the report"
}
lassign $arguments mode corner def_file spef_file report_file
if {$mode ni {func shift}} { error "clock_report: mode $mode is neither func nor shift" }
if {$corner ni {SS FF}} { error "clock_report: corner $corner is neither SS nor FF" }
set sdc_file [dict get {func constraints/bawku_tg.sdc shift constraints/bawku_tg_shift.sdc} $mode]
foreach file [list $def_file $sdc_file] {
    if {![file exists $file]} { error "clock_report: $file is missing" }
}
if {$spef_file ne "estimate" && ![file exists $spef_file]} {
    error "clock_report: $spef_file is missing, and the figures need the extracted parasitics"
}
set_thread_count 4

# limits and plan, in ps
set insertion_limit 380.0
set skew_limit 60.0
set offset_tolerance 15.0
set offset_limit 120.0
# sign-off's clock-pin slew limit, held at every corner at the macro clock
# pins behind a clock gate, which drives a 25 fF pin through the pin
# channel's wire; sign-off judges every clock pin at TT
set macro_slew_limit 60.0
set groups {
    cand {
        pins {*.u_pick.cand_*/CLK}
        served {P1, bank pick (L2)}
        plan {SS 60.0 FF 33.0}
    }
    timer_read {
        pins {*.u_timer.*u_ram.u_macro/rclk}
        served {timer read, expiry test, tz}
        plan {SS -60.0 FF -33.0}
    }
    state_read {
        pins {*.u_state.*u_ram_even.u_macro/rclk *.u_state.*u_ram_odd.u_macro/rclk}
        served {state read, charge, write-back}
        plan {SS -60.0 FF -33.0}
    }
}

# kit views at one corner; the macros have one typical view for both
read_lef $tech_lef
foreach flavour $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach flavour {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}
read_def $def_file

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc_file

if {$spef_file eq "estimate"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement (development switch), not extracted"
} else {
    read_spef $spef_file
    set parasitics "extracted, $spef_file"
}

# the two trees, from each clock mux down through buffers, inverters and
# clock gates; every other load of a tree net is a leaf
set block [ord::get_db_block]
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc plain {name} { string map {\\ {}} $name }
proc tree_leaves {root} {
    set leaves {}
    set pending [list [[[$::block findInst $root] findITerm Y] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    lappend pending [$output getNet]
                    dict set ::tree_drivers [plain [pin_name $output]] 1
                }
            } else {
                lappend leaves [plain [pin_name $iterm]]
            }
        }
    }
    return $leaves
}
set tree_roots {core u_core_clock_mux.u_mux ring u_ring_clock_mux.u_mux}
set tree_of [dict create]
set tree_drivers [dict create]
dict for {tree root} $tree_roots {
    if {[$block findInst $root] eq "NULL"} { error "clock_report: no clock mux $root" }
    dict set tree_drivers $root/Y 1
    foreach name [tree_leaves $root] { dict set tree_of $name $tree }
}

# sinks: register clock pins, clock gates left out as tree nodes, and every
# clock pin of the macros
set sink_pins {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    lappend sink_pins [list $pin 0]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
        set pin [get_pins -quiet [pin_name $iterm]]
        if {![llength $pin]} { error "clock_report: no timing pin for [pin_name $iterm]" }
        lappend sink_pins [list $pin 1]
    }
}
set sinks [dict create]
set orphans {}
set unclocked {}
foreach entry $sink_pins {
    lassign $entry pin is_macro
    set name [get_full_name $pin]
    if {![dict exists $tree_of $name]} {
        lappend orphans $name
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked $name
        continue
    }
    dict set sinks $name [list [dict get $tree_of $name] $arrival $is_macro]
}

# offset group of each sink, by the constraints' own patterns
set group_of [dict create]
dict for {group setting} $groups {
    foreach pin [get_pins [dict get $setting pins]] {
        dict set group_of [get_full_name $pin] $group
    }
}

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
say "clock report: $mode mode, $corner corner"
say "parasitics: $parasitics"
say "figures: late rise arrival at each clock pin, in ps"
if {$mode eq "shift"} {
    say "scan_clk reaches both trees through the clock muxes, so the core and ring trees are reported as separate groups"
}
say ""
set checks {}
# parasitics on every tree net; drivers of other nets without parasitics
# (unused outputs) are only counted
if {$spef_file eq "estimate"} {
    say "parasitic annotation: not checked, parasitics estimated"
} else {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "clock_report: no parasitic annotation summary"
    }
    set bare {}
    foreach line [split $annotation \n] {
        set driver [plain [string trim $line]]
        if {[dict exists $tree_drivers $driver]} { lappend bare $driver }
    }
    lappend checks [list [expr {![llength $bare]}] \
        "clock tree drivers without parasitics: [llength $bare] (all nets: $unannotated unannotated, $partial partially annotated)" $bare]
}
set slow_pins {}
set gated_pins 0
set worst_slew {gated {0.0 -} free {0.0 -}}
dict for {name entry} $sinks {
    lassign $entry sink_tree arrival is_macro
    if {!$is_macro} continue
    set slew [get_property [get_pins $name] slew_max]
    if {![string is double -strict $slew]} { error "clock_report: no slew at $name" }
    set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
    set kind free
    if {$driver ne "NULL" && $driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set kind gated
        incr gated_pins
        if {$slew > $macro_slew_limit} { lappend slow_pins [format "%s %.1f ps" $name $slew] }
    }
    if {$slew > [lindex [dict get $worst_slew $kind] 0]} { dict set worst_slew $kind [list $slew $name] }
}
lassign [dict get $worst_slew gated] slew pin
lappend checks [list [expr {$gated_pins > 0 && ![llength $slow_pins]}] \
    [format "gated macro clock pins: %d, slew at most %.1f ps, limit %.0f ps, at %s" $gated_pins $slew $macro_slew_limit $pin] $slow_pins]
lassign [dict get $worst_slew free] slew pin
say [format "free-running macro clock pins, not judged here: slew at most %.1f ps, at %s" $slew $pin]
foreach {label names} [list "sinks on neither clock tree" $orphans "sinks without a clock arrival" $unclocked] {
    lappend checks [list [expr {[llength $names] == 0}] "$label: [llength $names]" $names]
}

# insertion delay and skew per tree
set clock_name [dict create core core_clk ring ring_clk]
if {$mode eq "shift"} { set clock_name [dict create core "scan_clk (core tree)" ring "scan_clk (ring tree)"] }
set nominal_mean [dict create]
say [format "%-22s %7s %9s %10s %9s %9s %6s" tree sinks registers insertion earliest latest skew]
foreach tree {core ring} {
    set all {}
    set nominal {}
    set registers {}
    dict for {name entry} $sinks {
        lassign $entry sink_tree arrival is_macro
        if {$sink_tree ne $tree} continue
        lappend all [list $name $arrival]
        if {[dict exists $group_of $name]} continue
        lappend nominal $arrival
        if {!$is_macro} { lappend registers [list $name $arrival] }
    }
    if {![llength $registers]} {
        lappend checks [list 0 "[dict get $clock_name $tree]: no nominal registers"]
        continue
    }
    set latest_sink [lindex [lsort -real -index 1 $all] end]
    set by_arrival [lsort -real -index 1 $registers]
    set earliest [lindex $by_arrival 0 1]
    set latest [lindex $by_arrival end 1]
    set insertion [lindex $latest_sink 1]
    set skew [expr {$latest - $earliest}]
    dict set nominal_mean $tree [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}]
    say [format "%-22s %7d %9d %10.1f %9.1f %9.1f %6.1f" [dict get $clock_name $tree] [llength $all] \
        [llength $registers] $insertion $earliest $latest $skew]
    lappend checks [list [expr {$insertion <= $insertion_limit}] \
        [format "%s insertion delay %.1f ps, limit %.0f ps, at %s" [dict get $clock_name $tree] $insertion $insertion_limit [lindex $latest_sink 0]]]
    lappend checks [list [expr {$skew <= $skew_limit}] \
        [format "%s skew %.1f ps over %d nominal registers, limit %.0f ps (%s to %s)" [dict get $clock_name $tree] $skew \
            [llength $registers] $skew_limit [lindex $by_arrival 0 0] [lindex $by_arrival end 0]]]
}
say ""

# scheduled offsets against the nominal mean of their tree
say [format "%-11s %-32s %5s %7s %9s %6s  %s" group "path served" pins plan achieved error verdict]
dict for {group setting} $groups {
    set arrivals {}
    set trees {}
    dict for {name entry} $sinks {
        if {![dict exists $group_of $name] || [dict get $group_of $name] ne $group} continue
        lassign $entry sink_tree arrival
        lappend arrivals $arrival
        lappend trees $sink_tree
    }
    set plan [dict get $setting plan $corner]
    set trees [lsort -unique $trees]
    if {![llength $arrivals] || [llength $trees] != 1 || ![dict exists $nominal_mean [lindex $trees 0]]} {
        say [format "%-11s %-32s %5d %+7.1f %9s %6s  FAIL" $group [dict get $setting served] [llength $arrivals] $plan - -]
        lappend checks [list 0 "$group offset not measured: [llength $arrivals] pins on trees {$trees}"]
        continue
    }
    set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [dict get $nominal_mean [lindex $trees 0]]}]
    set error [expr {$offset - $plan}]
    set ok [expr {abs($error) <= $offset_tolerance && abs($offset) <= $offset_limit}]
    say [format "%-11s %-32s %5d %+7.1f %+9.1f %+6.1f  %s" $group [dict get $setting served] [llength $arrivals] \
        $plan $offset $error [expr {$ok ? "PASS" : "FAIL"}]]
    lappend checks [list $ok [format "%s offset %+.1f ps, plan %+.0f ps within %.0f ps, at most %.0f ps" \
        $group $offset $plan $offset_tolerance $offset_limit]]
}
say ""

foreach check $checks { verdict {*}$check }
if {$failures} {
    say "clock report: $failures checks failed"
} else {
    say "clock report: all passed"
}
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines \n]
close $report
exit [expr {$failures ? 1 : 0}]
