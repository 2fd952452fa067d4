# usage, from the repository's root:
#   SCRIPT_ARGS="GOOD.def GOOD_RECORDS BAD.def BAD_RECORDS" openroad -no_splash -exit tests/cases/cells_bad/late_delay_cells.tcl
# A late hold round of the ECO stage inserts delay cells under names of its
# own (eco_delay<n>) until they alone take 10% of the standard-cell area,
# above the 7% limit, and lists them in the stage's record.

source flow/config.tcl
lassign $::env(SCRIPT_ARGS) good_def good_records bad_def bad_records
read_lef $tech_lef
foreach flavour $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $good_def
set block [ord::get_db_block]
proc area {master} { expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]} }

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [area $master]}]
}

set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set added {}
set added_area 0.0
while {$added_area < 0.10 * ($cell_area + $added_area)} {
    set name eco_delay[llength $added]
    odb::dbInst_create $block $delay_cell $name
    lappend added $name
    set added_area [expr {$added_area + [area $delay_cell]}]
}
puts [format "late_delay_cells: %d delay cells added, %.1f um2, %.1f%% of the standard-cell area" [llength $added] \
    $added_area [expr {100 * $added_area / ($cell_area + $added_area)}]]
write_def $bad_def

file mkdir $bad_records
foreach path [glob -directory $good_records hold_cells_*.txt] {
    file copy -force $path $bad_records
}
set record [open [file join $bad_records hold_cells_eco.txt] a]
foreach name $added { puts $record $name }
close $record
