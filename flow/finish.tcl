# Final checks of the routed layout and the files that the GDS and sign-off read

source [file dirname [info script]]/setup.tcl

# Routed stage in, and the stage of the checked files out
set from_stage $::env(FINISH_FROM)
set to_stage $::env(FINISH_TO)
load_stage $from_stage

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set final_dir [file dirname [stage_file $to_stage odb]]
file mkdir $final_dir

# Port wires
# Each port's shape lies on its pad's bond pin, so the two are joined by overlap. The router still
# leaves a stub wire on these nets that ends inside the pad's pin, and parasitic extraction stops
# on it (ODB-0420), so the stubs are removed.
foreach port [$block getBTerms] {
    set wire [[$port getNet] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Supply pins, fill cells included
global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Supply ports
# Each supply net gets a port on the pads that feed it, drawn over the pad's own supply pin on
# TopMetal1, so that sign-off feeds the grid at the supply pads, as the board does.
set supply_pads {
    VDD   {sg13g2_IOPadVdd vdd}
    VSS   {sg13g2_IOPadVss vss}
    IOVDD {sg13g2_IOPadIOVdd iovdd}
    IOVSS {sg13g2_IOPadIOVss iovss}
}
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
dict for {net_name spec} $supply_pads {
    lassign $spec master_name pin_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "finish: no supply net $net_name"
    }
    set port [$block findBTerm $net_name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $net_name]
    }
    $port setSigType [$net getSigType]
    set pads 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set iterm [$inst findITerm $pin_name]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] eq "TopMetal1"} {
                set pin [odb::dbBPin_create $port]
                $pin setPlacementStatus FIRM
                odb::dbBox_create $pin $top_layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
            }
        }
        incr pads
    }
    puts "finish: supply port $net_name on $pads pads"
}

# Placement, antennas and routing rules
check_placement
set antennas [check_antennas -report_file $final_dir/antenna.rpt]
detailed_route -check_only -output_drc $final_dir/route_drc.rpt
set markers 0
if {[file exists $final_dir/route_drc.rpt]} {
    set report [open $final_dir/route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
}
puts "finish: $antennas antenna violations, $markers routing rule markers"

# Keep-out: no cell may stand in it
# Wires and pins are checked in the GDS, where every layer below TopMetal1 is looked at.
set keepout [keepout_box]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] \
        && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
        error "finish: [$inst getName] stands in the keep-out"
    }
}
set out [open $final_dir/keepout.txt w]
puts $out [format "%.3f %.3f %.3f %.3f" [expr {[$keepout xMin] / double($dbu)}] \
    [expr {[$keepout yMin] / double($dbu)}] [expr {[$keepout xMax] / double($dbu)}] \
    [expr {[$keepout yMax] / double($dbu)}]]
close $out
set die [$block getDieArea]
set out [open $final_dir/die.txt w]
puts $out [format "%.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
close $out

# Figures
report_design_area > $final_dir/area.rpt
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr cells
    }
}
puts "finish: $cells standard cells"

# Database, DEF and netlist
# The netlist leaves out the fill cells and the pad ring's corners and fillers, which have no
# logic and no model.
save_stage $to_stage
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_Corner sg13g2_Filler*} \
    [stage_file $to_stage v]

if {$antennas > 0 || $markers > 0} {
    error "finish: the routed layout breaks $antennas antenna and $markers routing rules"
}
