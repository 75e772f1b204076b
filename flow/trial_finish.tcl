# Trial finish: the checks and files of the final stage, and the timing of every mode and corner on
# the final wires

source [file dirname [info script]]/trial_setup.tcl

read_fast_libs
load_stage repair
define_scenes
set block [ord::get_db_block]
set trial_group [group_in_use]
set before [layout_state]
set final_dir $step_dir
file delete $final_dir/timing.txt

drop_port_wires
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

# Die and keep-out, for the seal ring and the fill of the GDS
set keepout [keepout_box]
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

# Spare cells in use
set used {}
foreach inst [$block getInsts] {
    if {![string match eco2_spare* [$inst getName]] || [string match *_tie* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![string match eco2_spare*_tie* [$net getName]]} {
            lappend used "[$inst getName] [[$inst getMaster] getName]"
            break
        }
    }
}
write_lines $final_dir/spares_used.txt $used
note "[llength $used] spare cells in use: [lmap entry $used {lindex $entry 0}]"

check_cells_kept $before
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
