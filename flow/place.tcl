# Global and detailed placement, with slow-corner timing in functional mode

source [file dirname [info script]]/setup.tcl

load_stage pdn

# The constraints carry the 5% on-chip variation.
read_sdc $::env(SDC_FILE)

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1
    sg13g2_ebufn_* sg13g2_einvn_*
}

# The wires between the pads and their bond pins are left as they are, or repair would put core
# buffers in front of the board loads.
foreach port [[ord::get_db_block] getBTerms] {
    set_dont_touch [get_nets [[$port getNet] getName]]
}

# Global placement
# Cells fill about two fifths of the free core. A target density of 0.5 spreads them enough to take
# the peak off the SRAM channels' mouths, which at 0.6 still overflowed in global routing.
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.5}]
if {$::env(PLACE_TIMING_DRIVEN)} {
    global_placement -timing_driven -density $density
} else {
    global_placement -density $density
}

# Scan chains by the placed locations
source [file dirname [info script]]/scan_stitch.tcl

# Electrical and setup repair, legal placement
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# Supply pins of the new cells
global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Reports
estimate_parasitics -placement
set report_dir $::build_dir/place
report_design_area
report_design_area > $report_dir/area.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $report_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $report_dir/hold_paths.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

save_stage place
