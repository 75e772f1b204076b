# Timing ECO on the routed layout: every mode at both corners, timed on the extracted parasitics
# of that layout, then the changed nets routed again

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

load_stage route
set block [ord::get_db_block]
set report_dir $::build_dir/eco
file mkdir $report_dir
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Parasitics of the routed wires for each corner
# The kit's rules are nominal, and the sign-off takes the slow corner's capacitance 1.12 times and
# the fast corner's 0.88 times theirs. Timed without that factor, the read mux of regs met by
# 0.08 ns here in run r09 and missed by 0.33 ns at sign-off. The port nets end on their pads'
# pins by overlap, which the extraction reports as opens.
proc extract_corners {} {
    extract_parasitics -ext_model_file $::rc_rules -allow_connection_faults
    set nominal $::report_dir/nominal.spef
    write_spef $nominal
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set in [open $nominal]
        set file $::report_dir/$corner.spef
        set out [open $file w]
        while {[gets $in line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} {
                set line "*C_UNIT $scale PF"
            }
            puts $out $line
        }
        close $in
        close $out
        foreach mode $::modes {
            read_spef -corner ${mode}_$corner $file
        }
        file delete $file
    }
    file delete $nominal
}

# Modes and scenes
# The modes differ by case analysis on test_mode and scan_en and by their clocks, so a repair for
# one can break another: all six scenes are timed together.
set sdc_dir [file dirname $::env(SDC_FILE)]
set modes {func shift capture}
foreach mode $modes {
    read_sdc -mode $mode $sdc_dir/ptx_$mode.sdc
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
set_mode func
extract_corners
set scenes {}
foreach mode $modes {
    lappend scenes ${mode}_slow ${mode}_fast
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1
    sg13g2_ebufn_* sg13g2_einvn_*
}
set_opt_config -close_reachable 1

proc report_scenes {label} {
    foreach scene $::scenes {
        foreach {kind delay} {setup max hold min} {
            set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
            set worst {}
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq {} || $slack < $worst} {
                    set worst $slack
                }
            }
            puts [format "eco: %-7s %-13s %-5s %s" $label $scene $kind $worst]
        }
    }
}
report_scenes before
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/setup_before.rpt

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
# Limits first, then setup, then hold with the SRAM inputs kept 0.1 ns further from their limit as
# in the clock tree stage.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "name == A_CLK || name == A_BIST_CLK"]
foreach mode $modes {
    set_mode $mode
    set_clock_uncertainty -hold 0.15 $sram_clock_pins
}
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10
foreach mode $modes {
    set_mode $mode
    unset_clock_uncertainty -hold $sram_clock_pins
}
set_mode func
detailed_placement
report_scenes repaired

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
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# Antennas, fill cells and detailed route
repair_antennas sg13g2_antennanp -ratio_margin 20
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/antenna.rpt
global_connect

check_group_gates
save_stage eco

# Timing after the ECO, on the new wires
extract_corners
report_scenes after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/setup_after.rpt
report_design_area > $report_dir/area.rpt
