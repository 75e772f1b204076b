# Hand-off views of the final layout: Liberty and SPEF of one corner, LEF, netlist, or the SDC of
# one mode

source [file dirname [info script]]/setup.tcl

set view $::env(VIEW)
set views_dir $::build_dir/views
file mkdir $views_dir
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Corner views
# The slow views are read by the setup already. Sign-off scales the capacitance of the kit's
# nominal extraction rules by the spread of its other rule sets, and the SPEF files do the same.
set corner_libs(slow) {}
set corner_libs(typ) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
set corner_libs(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach ram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend slow_libs $kit/sg13g2_sram/lib/${ram}_slow_1p08V_125C.lib
    lappend corner_libs(typ) $kit/sg13g2_sram/lib/${ram}_typ_1p20V_25C.lib
    lappend corner_libs(fast) $kit/sg13g2_sram/lib/${ram}_fast_1p32V_m55C.lib
}
set corner_name(slow) slow_1p08V_125C
set corner_name(typ) typ_1p20V_25C
set corner_name(fast) fast_1p32V_m40C
set capacitance_scale(slow) 1.12
set capacitance_scale(typ) 1.0
set capacitance_scale(fast) 0.88

load_stage final

# Constraints without the board's driving cells
# The timing model would count the driver of the clock port into every arc, so the Liberty views
# are written from copies of the constraints without set_driving_cell.
proc model_constraints {sdc} {
    set copy_dir $::views_dir/model_sdc
    file mkdir $copy_dir
    foreach file [glob [file dirname $sdc]/*.sdc] {
        set in [open $file]
        set text [read $in]
        close $in
        regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
        set out [open $copy_dir/[file tail $file] w]
        puts -nonewline $out $text
        close $out
    }
    return $copy_dir/[file tail $sdc]
}

if {[info exists corner_name($view)]} {
    # Liberty and SPEF of one corner, in a session of its own so that no other corner's delays
    # reach the model
    foreach lib $corner_libs($view) {
        read_liberty $lib
    }
    if {$view eq "slow"} {
        set libs $slow_libs
    } else {
        set libs $corner_libs($view)
    }
    read_sdc [model_constraints $::env(SDC_FILE)]
    define_scene $view -liberty $libs
    set_propagated_clock [all_clocks]

    # The port nets end on their pads' pins by overlap, which the extraction reports as opens.
    extract_parasitics -ext_model_file $rc_rules -allow_connection_faults
    set spef_file $views_dir/ptx_$corner_name($view).spef
    write_spef $spef_file.raw
    set in [open $spef_file.raw]
    set text [read $in]
    close $in
    file delete $spef_file.raw
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale($view) PF" text]} {
        error "views: no capacitance unit in the SPEF"
    }
    set out [open $spef_file w]
    puts -nonewline $out $text
    close $out

    # The timing model reads the scaled parasitics, as sign-off does
    read_spef $spef_file
    write_timing_model -scene $view -library_name ptx_$corner_name($view) -cell_name ptx_top \
        $views_dir/ptx_$corner_name($view).lib
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
} elseif {$view eq "lef"} {
    write_abstract_lef $views_dir/ptx.lef
} elseif {$view eq "netlist"} {
    # Netlist without supply pins, for timing and simulation, and the port list that the views
    # are checked against
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_Corner sg13g2_Filler*} \
        $views_dir/ptx.v
    set out [open $views_dir/ptx_ports.txt w]
    foreach port [[ord::get_db_block] getBTerms] {
        puts $out "[$port getName] [string tolower [$port getIoType]] [string tolower [$port getSigType]]"
    }
    close $out
} elseif {$view eq "netlist_pg"} {
    # The pad ring's corners and fillers stay in the netlist with supply pins, since they hold
    # substrate ties on the supply nets. The core's fill cells hold no devices.
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $views_dir/ptx_pg.v
} else {
    # SDC of one mode, with the port budgets taken from this layout's clock arrivals
    read_spef $views_dir/ptx_$corner_name(slow).spef
    read_sdc [file dirname $::env(SDC_FILE)]/ptx_$view.sdc
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $views_dir/ptx_$view.sdc
}
