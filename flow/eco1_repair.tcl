# ECO 1 timing repair: every mode at both corners on the extracted parasitics of the routed ECO,
# release 1.0's cells kept as they are, then the changed nets routed again

source [file dirname [info script]]/eco1_setup.tcl

read_fast_libs
load_stage route
define_scenes
read_new_registers
set block [ord::get_db_block]
set_opt_config -close_reachable 1
file delete $step_dir/timing.txt

extract_corners
report_scenes before
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $step_dir/setup_before.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $step_dir/hold_before.rpt

# Release 1.0's cells may gain buffers on their nets but are neither resized nor removed.
set start_cells {}
foreach inst [$block getInsts] {
    if {![is_new $inst] && ![is_physical $inst] && [$inst isCore]} {
        lappend start_cells [$inst getName]
    }
}
foreach name $start_cells {
    [$block findInst $name] setDoNotTouch 1
}
note "[llength $start_cells] cells of release 1.0 kept as they are"

set before [cell_state]
set nets_before [net_names]

# Repair
# Limits, setup, then hold with the SRAM inputs kept 0.1 ns further from their limit, as the
# release's clock tree and ECO stages do.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -skip_cell_moves
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "name == A_CLK || name == A_BIST_CLK"]
foreach mode $modes {
    set_mode $mode
    set_clock_uncertainty -hold 0.15 $sram_clock_pins
}
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10 -skip_cell_moves
foreach mode $modes {
    set_mode $mode
    unset_clock_uncertainty -hold $sram_clock_pins
}
set_mode func
foreach name $start_cells {
    [$block findInst $name] setDoNotTouch 0
}
lock_start_cells
detailed_placement
unlock_start_cells
report_scenes repaired

# Nets of the new, resized and moved cells lose their wires and are routed again.
set changed [record_changes $before [cell_state] repaired.txt]
set count [reroute_nets [nets_of_cells $changed]]
note "$count nets routed again"
global_route -end_incremental -congestion_report_file $step_dir/congestion.rpt

lock_start_cells
repair_antennas sg13g2_antennanp -ratio_margin 20
unlock_start_cells
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $step_dir/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $step_dir/antenna.rpt]
global_connect
note "$antennas antenna violations after detailed routing"

prefix_new_objects $before $nets_before
file delete $step_dir/changes.txt
record_changes $before [cell_state]
check_group_gates
save_stage repair

# Timing on the new wires
extract_corners
report_scenes after
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $step_dir/setup_after.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $step_dir/hold_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $step_dir/electrical.rpt
