# Global route, repair on routed estimates, antennas, fill cells and detailed route

source [file dirname [info script]]/setup.tcl

# Fast corner views beside the slow ones of the setup
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach ram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend slow_libs $kit/sg13g2_sram/lib/${ram}_slow_1p08V_125C.lib
    lappend fast_libs $kit/sg13g2_sram/lib/${ram}_fast_1p32V_m55C.lib
}
foreach lib $fast_libs {
    read_liberty $lib
}

load_stage cts

read_sdc $::env(SDC_FILE)
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs
set_propagated_clock [all_clocks]
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set_extraction_rules_file $rc_rules

set_dont_use {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1
    sg13g2_ebufn_* sg13g2_einvn_*
}
set_opt_config -close_reachable 1

set report_dir $::build_dir/route
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "name == A_CLK || name == A_BIST_CLK"]

# Routing layers
# Signals and clocks stay on Metal1 to Metal5, with Metal1 left to the rails and to pin access.
# TopMetal1 and TopMetal2 carry only the core ring and straps.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Global route
# Crowding on Metal2 slows detailed routing most, so the lower layers keep the largest share of
# their tracks in reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# An overflowing global route stops the stage, since the detailed route cannot close it.
if {[catch {global_route -congestion_report_file $report_dir/congestion.rpt} message]} {
    puts "route: global route failed: $message"
    write_db $report_dir/$design\_global_failed.odb
    exit 1
}

# Repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.03

# Hold, with the clock tree stage's extra margin on the SRAM inputs
set_clock_uncertainty -hold 0.15 $sram_clock_pins
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10
unset_clock_uncertainty -hold $sram_clock_pins
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 20
check_antennas -report_file $report_dir/antenna_global.rpt

# Fill cells
# Plain fill only: the decap cells break the Metal1 spacing rule (M1.b). Placed ahead of the
# detailed route, they route clean.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
    write_db $report_dir/$design\_global.odb
    exit 0
}

# Detailed route
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/antenna.rpt
global_connect

check_group_gates
save_stage route

# Extracted timing
extract_parasitics -ext_model_file $rc_rules -for_timing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
report_design_area > $report_dir/area.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 3 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
