# ECO 1 finish: fill, the checks and files of the release's final stage, and the timing of every
# mode and corner on the final wires

source [file dirname [info script]]/eco1_setup.tcl

read_fast_libs
load_stage clean
define_scenes
read_new_registers
set block [ord::get_db_block]
set db [ord::get_db]
set final_dir $step_dir
file delete $final_dir/timing.txt

# Fill
# Every fill cell of the release comes back under its own name unless a new cell covers one of its
# sites. The gaps left after that, where new cells stand apart or swept gates stood, get new fill.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
    if {![is_new $inst] || [is_fill $inst] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
        dict set taken "$x,[$box yMin]" 1
    }
}
set restored 0
set covered {}
foreach line [read_lines $::build_dir/place/fill.txt] {
    lassign $line name master_name x y orient
    set master [$db findMaster $master_name]
    set free 1
    for {set site 0} {$site < [$master getWidth]} {incr site $site_width} {
        if {[dict exists $taken "[expr {$x + $site}],$y"]} {
            set free 0
            break
        }
    }
    if {!$free} {
        lappend covered "$name $master_name"
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
    incr restored
}
filler_placement -prefix eco1_FILLER_ {sg13g2_fill_2 sg13g2_fill_1}
set added {}
foreach inst [$block getInsts] {
    if {[string match eco1_FILLER_* [$inst getName]]} {
        lappend added "[$inst getName] [[$inst getMaster] getName]"
    }
}
set out [open $final_dir/fill_changes.txt w]
foreach entry $covered {
    puts $out "removed $entry"
}
foreach entry $added {
    puts $out "added $entry"
}
close $out
note "$restored fill cells of the release restored, [llength $covered] covered by new cells, [llength $added] added"

# Port wires
# As in the release, the router's stubs on the port nets, which end inside the pads' pins, go.
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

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
note "$antennas antenna violations, $markers routing rule markers"

# Keep-out, die and cell count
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
report_design_area > $final_dir/area.rpt
set cells 0
set new_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![is_fill $inst]} {
        incr cells
        if {[is_new $inst]} {
            incr new_cells
        }
    }
}
note "$cells standard cells, $new_cells of them new"

check_group_gates
save_stage final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_Corner sg13g2_Filler*} [stage_file final v]

# Timing on the final wires
extract_corners
report_scenes final
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $final_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $final_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final_dir/electrical.rpt

if {$antennas > 0 || $markers > 0} {
    error "finish: the routed layout breaks $antennas antenna and $markers routing rules"
}
