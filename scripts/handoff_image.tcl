source flow/config.tcl
read_lef $tech_lef
foreach flavour $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# short macro names (bank0 state even, port1 skid low), one word a line,
# since the macros are narrower than their names
set labels {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^g_(bank|port)\[(\d+)\]\.u_\w+\.u_(\w+?)(?:_ram)?(?:\.u_ram(?:_(\w+))?)?\.u_macro$} $name -> kind index unit half]} {
        error "handoff_image: no short name for $name"
    }
    set words [concat $kind$index [split $unit _] $half]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set line 0
    foreach word $words {
        lappend labels $x [expr {$y + 2.6 * (([llength $words] - 1) / 2.0 - $line)}] $word center
        incr line
    }
}

# pin groups, beside their markers
foreach {pattern text anchor place} {
    east0_desc* east0 {left center} middle
    east1_desc* east1 {left center} middle
    west0_* west0 {right center} middle
    west1_* west1 {right center} middle
    *_clk "scan, test, clocks, resets, ring" {top center} middle
} {
    set along {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        lappend along [expr {($anchor eq "top center" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set along [lsort -real $along]
    set at [dict get [list first [lindex $along 0] last [lindex $along end] \
        middle [expr {([lindex $along 0] + [lindex $along end]) / 2}]] $place]
    switch $anchor {
        {left center} { lappend labels [expr {$width + 7}] $at $text $anchor }
        {right center} { lappend labels -4 $at $text $anchor }
        default { lappend labels $at -4 $text $anchor }
    }
}

# Routing and the supply grid are hidden, and the cells are drawn as the
# density of their area in 3 um squares. Fillers and taps are left out of
# the density; the macros count as full. M4 and M5 stay on for the pin
# markers.
gui::show {
    foreach control {"Shape Types/Routing/Segments" "Shape Types/Routing/Vias" Nets/Power Nets/Ground
            Misc/Instances/Names "Instances/Physical/Fill cell"} {
        gui::set_display_controls $control visible false
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ni {ROUTING CUT} || [$layer getName] in {M4 M5}} continue
        gui::set_display_controls "Layers/[$layer getName]" visible false
    }
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    foreach {option value} {GridX 3 GridY 3 Filler 0 Taps 0 ShowLegend 1} {
        gui::set_heatmap Placement $option $value
    }
    gui::set_heatmap Placement rebuild
    set number 0
    foreach {x y text anchor} $labels {
        gui::add_label $x $y $text $anchor white 8 label[incr number]
    }
    save_image -width 1000 -area [list -36 -12 [expr {$width + 48}] [expr {$height + 4}]] $::env(IMAGE_FILE)
} false
