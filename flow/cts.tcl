# Clock trees, timing repair at both corners, hold repair and legal placement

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

load_stage place

read_sdc $::env(SDC_FILE)
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs
set_extraction_rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1
    sg13g2_ebufn_* sg13g2_einvn_*
}
set_opt_config -close_reachable 1

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir $::build_dir/cts

# Register clock arrival spread by clock and corner
# Each rising-edge register counts midway between early and late, as sign-off counts it for port
# budgets. The SRAMs are left out of the spread and shown as their offset from the register mean.
proc report_register_spread {file} {
    set out [open $file w]
    puts $out [format "%-12s %-6s %7s %7s %7s %7s %7s %7s" clock corner registers min mean max spread sram]
    set domains [dict create core {clk_core clk_group0 clk_group1 clk_group2 clk_group3}]
    foreach clock [all_clocks] {
        dict set domains [get_name $clock] [list [get_name $clock]]
    }
    foreach scene {slow fast} {
        set arrivals {}
        foreach pin [all_registers -clock_pins -rise_clock [all_clocks]] {
            set sram [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
            with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
            foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
                dict lappend arrivals $clock [list $sram [expr {($early + $late) / 2.0}]]
            }
        }
        dict for {name clocks} $domains {
            set registers {}
            set srams {}
            foreach clock $clocks {
                if {![dict exists $arrivals $clock]} {
                    continue
                }
                foreach entry [dict get $arrivals $clock] {
                    lassign $entry sram time
                    if {$sram} {
                        lappend srams $time
                    } else {
                        lappend registers $time
                    }
                }
            }
            if {![llength $registers]} {
                continue
            }
            set low [tcl::mathfunc::min {*}$registers]
            set high [tcl::mathfunc::max {*}$registers]
            set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
            set offset -
            if {[llength $srams]} {
                set offset [format %.3f [expr {[tcl::mathop::+ {*}$srams] / [llength $srams] - $mean}]]
            }
            puts $out [format "%-12s %-6s %7d %7.3f %7.3f %7.3f %7.3f %7s" $name $scene [llength $registers] \
                $low $mean $high [expr {$high - $low}] $offset]
        }
    }
    close $out
}

# Standard cell area in um2, fill and pads left out
proc cell_area {} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isCore]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return [expr {$area / $::dbu / $::dbu}]
}

# Clock trees
# The cells' fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks. The
# skew bound keeps the tree from spending skew on timing, which would spread the register
# arrivals of a group past the 0.6 ns that capture mode allows between groups. The buffer
# spacing is left to the tree builder: a fixed 160 um doubled the insertion delay (4.7 ns
# against 2.2 ns at the slow corner) and 400 um still added 0.3 ns. The smallest buffers are
# kept out of the tree, because leaves that they drove into the SRAM channels came out up to
# 0.3 ns late once routed, where the wires detour round the SRAMs. The tree builder copied the
# gates of groups 0 and 1 even with -no_gate_clones, so the group gates are kept as they are (see
# check_group_gates).
set_dont_touch [get_cells -hierarchical *u_group_gate.u_cell]
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3 -apply_ndr none \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
check_group_gates

# Constraints again, now against the built tree
# Port budgets count from the clock edge at its pin, so with propagated clocks the tree's insertion
# delay falls inside each budget.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_register_spread $report_dir/spread_tree.rpt

# The SRAM clock pins stay on the leaves that the tree gives them. Taking them from nets higher up
# the tree, 0.25 ns ahead of the registers, loaded those nets and made the read registers beside the
# SRAMs late, so that the slow-corner arrival spread reached 0.95 ns over the core domain once
# routed (run r09), against the 0.6 ns limit.

# Setup repair at both corners
repair_design
repair_timing -setup -setup_margin 0.05
detailed_placement

# Hold repair
# The SRAM inputs get 0.1 ns more hold margin than the rest, as clock uncertainty on the SRAM clock
# pins for this repair alone, since hold into these SRAMs is known to fail at sign-off with less.
# The buffer cap keeps the hold cells inside the 10% of cell area that the clock budget allows.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "name == A_CLK || name == A_BIST_CLK"]
set area_before_hold [cell_area]
set_clock_uncertainty -hold 0.15 $sram_clock_pins
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10
unset_clock_uncertainty -hold $sram_clock_pins
detailed_placement
check_placement
check_group_gates
puts [format "cts: hold cells %.0f um2, %.2f%% of cell area" [expr {[cell_area] - $area_before_hold}] \
    [expr {100.0 * ([cell_area] - $area_before_hold) / [cell_area]}]]

global_connect

# Reports
estimate_parasitics -placement
report_register_spread $report_dir/spread.rpt
report_design_area
report_design_area > $report_dir/area.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 3 > $report_dir/hold_paths.rpt
report_checks -path_delay min -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "direction == input"] -group_path_count 5 -digits 3 > $report_dir/sram_hold_paths.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

save_stage cts
