# usage, from the repository's root:
#   SCRIPT_ARGS="GOOD.def BAD.def" openroad -no_splash -exit tests/cases/clocks_bad/cand_nominal.tcl
# Every bank's cand registers go back onto the clock net of a nominal
# register of the same pick unit, so the cand offset is lost, and every
# macro clock gate becomes the smallest gate, whose slew into a macro clock
# pin is far over the limit.

source flow/config.tcl
lassign $::env(SCRIPT_ARGS) good_def bad_def
read_lef $tech_lef
foreach flavour $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $good_def
set block [ord::get_db_block]

set cand {}
set nominal {}
foreach inst [$block getInsts] {
    if {![regexp {^(.*\.u_pick)\.(\S+)$} [string map {\\ {}} [$inst getName]] -> pick register]} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match cand_* $register]} {
        dict lappend cand $pick [$inst findITerm CLK]
    } else {
        dict set nominal $pick [[$inst findITerm CLK] getNet] 1
    }
}
if {![dict size $cand]} { error "cand_nominal: no cand registers in $good_def" }

# The net is the nominal leaf whose driver stands nearest the cand registers,
# so that no long wire gives back the offset that the chain gave.
proc distance {net x y} {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    expr {abs($driver_x - $x) + abs($driver_y - $y)}
}
dict for {pick pins} $cand {
    if {![dict exists $nominal $pick]} { error "cand_nominal: $pick has no nominal register" }
    set x 0.0
    set y 0.0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / [llength $pins]}]
        set y [expr {$y + $pin_y / [llength $pins]}]
    }
    set net ""
    foreach candidate [dict keys [dict get $nominal $pick]] {
        if {$net eq "" || [distance $candidate $x $y] < [distance $net $x $y]} { set net $candidate }
    }
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    puts "cand_nominal: [llength $pins] cand registers of $pick moved to [$net getName]"
}
set small [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICGx8DC* [[$inst getMaster] getName]]} continue
    $inst swapMaster $small
    incr gates
}
if {!$gates} { error "cand_nominal: no macro clock gates in $good_def" }
puts "cand_nominal: $gates macro clock gates made ICGx1"
write_def $bad_def
