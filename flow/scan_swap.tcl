set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop becomes its scan twin under the same name, so the registers
# still pair with the RTL; SI stays open until the chains are stitched
set swapped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> edge size flavour]} continue
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $scan_flop }
    dict incr swapped [$twin getName]
}
# the new flops' supply pins join the grid
global_connect
dict for {master count} $swapped {
    puts "scan swap: $count x $master"
}

# clock gates open in shift
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_enable} {
        if {[$enable getNet] ne "NULL"} { $enable disconnect }
        $enable connect $scan_enable
        incr gates
    }
}
puts "scan swap: $gates clock gates moved to scan_en"

# nothing sequential may stay outside the chains
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        error "scan swap: [$inst getName] ($master_name) has no scan twin"
    }
}
