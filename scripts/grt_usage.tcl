# usage, from the repository's root, under the router ($PNR) with FLOW_HOME set:
#   BUILD_DIR=DIR SDC_FILE=SDC CORNERS="slow fast" CLOCK_TREE_BUILT=1 START_DB=4_cts.odb \
#       USAGE_FILE=CSV [SEGMENTS_FILE=FILE] $PNR scripts/grt_usage.tcl
#   ROUTED_DB=5_1_grt.odb USAGE_FILE=CSV $PNR scripts/grt_usage.tcl
#   LAYOUT_DEF=6_final.def UNROUTED_DB=ODB $PNR scripts/grt_usage.tcl
# The first routes a placed design as the first global route of flow/grt.tcl,
# in the stage's own setup, the second reads the routes that the stage saved,
# and the third drops a layout's signal wires so that the first can route it.
# CSV gets the capacity and usage of every gcell edge on the signal layers as
# the router keeps them, and FILE the global routes net by net. A design
# without global routes exits 1.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/config.tcl

if {[info exists ::env(LAYOUT_DEF)]} {
    read_lef $tech_lef
    foreach flavour $vt_flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
    read_def $::env(LAYOUT_DEF)
    set dropped 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr dropped
        }
    }
    write_db $::env(UNROUTED_DB)
    puts "usage: wires of $dropped nets dropped, $::env(UNROUTED_DB) written"
    exit
}

if {[info exists ::env(ROUTED_DB)]} {
    read_db $::env(ROUTED_DB)
} else {
    source $flow_dir/setup.tcl
    global_route -congestion_report_file $build_dir/5_1_congestion.rpt -congestion_iterations 100
}

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "no gcell grid in the design: it holds no global routes"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

set out [open $::env(USAGE_FILE) w]
puts $out "layer,direction,x0,y0,x1,y1,capacity,usage"
set low [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
set high [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
for {set level $low} {$level <= $high} {incr level} {
    set layer [[ord::get_db_tech] findRoutingLayer $level]
    set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set capacity [$grid getCapacity $layer $i $j]
            set usage [$grid getUsage $layer $i $j]
            if {$capacity == 0 && $usage == 0} continue
            puts $out [format "%s,%s,%.3f,%.3f,%.3f,%.3f,%g,%g" [$layer getName] $direction \
                [ord::dbu_to_microns [lindex $xs $i]] [ord::dbu_to_microns [lindex $ys $j]] \
                [ord::dbu_to_microns [lindex $xs [expr {$i + 1}]]] [ord::dbu_to_microns [lindex $ys [expr {$j + 1}]]] \
                $capacity $usage]
        }
    }
}
close $out
if {[info exists ::env(SEGMENTS_FILE)]} {
    write_global_route_segments $::env(SEGMENTS_FILE)
}
puts "usage: [expr {$high - $low + 1}] layers of [expr {[llength $xs] - 1}] x [expr {[llength $ys] - 1}] gcells in $::env(USAGE_FILE)"
