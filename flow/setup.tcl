# Libraries and stage hand-over shared by the layout scripts

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design ptx
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Physical views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach ram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$ram.lef
}

# Timing views, slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach ram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${ram}_slow_1p08V_125C.lib
}

proc stage_file {stage suffix} {
    return $::build_dir/$stage/$::design\_$stage.$suffix
}

proc load_stage {stage} {
    read_db [stage_file $stage odb]
}

proc save_stage {stage} {
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
}

# The keep-out is the placement blockage in the south-west corner of the core
proc keepout_box {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]} {
            return $box
        }
    }
    error "no keep-out blockage in the south-west corner of the core"
}

# The SDC puts each group clock on its group gate's output, so a copy of a group gate would carry
# its registers on clk_core under a wrong waveform in the test modes.
proc check_group_gates {} {
    set copies {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {*u_group_gate.u_cell?*} [$inst getName]]} {
            lappend copies [$inst getName]
        }
    }
    if {[llength $copies]} {
        error "copies of group clock gates: $copies"
    }
}
