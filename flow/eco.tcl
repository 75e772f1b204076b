# Timing ECO on the final layout, timed with the sign-off parasitics of each corner

source [file dirname [info script]]/setup.tcl

# Corner views
set libs(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set libs(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach ram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend libs(slow) $kit/sg13g2_sram/lib/${ram}_slow_1p08V_125C.lib
    lappend libs(fast) $kit/sg13g2_sram/lib/${ram}_fast_1p32V_m55C.lib
}
foreach lib $libs(fast) {
    read_liberty $lib
}
set spef(slow) $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
set spef(fast) $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
foreach corner {slow fast} {
    if {![file readable $spef($corner)]} {
        error "eco: no sign-off parasitics $spef($corner)"
    }
}

load_stage final

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
    define_scene $corner -liberty $libs($corner)
}
set_propagated_clock [all_clocks]
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set_extraction_rules_file $rc_rules
foreach corner {slow fast} {
    read_spef -corner $corner $spef($corner)
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1
    sg13g2_ebufn_* sg13g2_einvn_*
}

set block [ord::get_db_block]
set report_dir $::build_dir/eco
puts "eco: before"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Cells as they stand, to find what the repair touches
proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

remove_fillers
set before [cell_state]

# Repair
# Slew and load limits first, since a weak driver on a long routed wire is the usual cause of a
# setup miss that only extraction shows. Then hold, with the SRAM inputs kept 0.1 ns further from
# their limit as in the clock tree stage, and setup on what hold left.
global_route -start_incremental
repair_design
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "name == A_CLK || name == A_BIST_CLK"]
set_clock_uncertainty -hold 0.15 $sram_clock_pins
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10
unset_clock_uncertainty -hold $sram_clock_pins
repair_timing -setup -setup_margin 0.02
detailed_placement

# Nets of new, resized or moved cells lose their wires, so that the router lays them anew
set touched {}
set after [cell_state]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# Antennas, detailed route and fill
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $report_dir/route_drc.rpt -verbose 1
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

save_stage eco

# Timing after the ECO, on fresh extraction
extract_parasitics -ext_model_file $rc_rules -for_timing
puts "eco: after"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
