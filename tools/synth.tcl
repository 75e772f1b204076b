# Synthesis of ptx_top for the layout flow (run by make, settings from the environment)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Libraries, slow corner
# The first Liberty sets the units, so the cells come before the SRAMs and pads.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells left to the layout
# Pads would otherwise serve as buffers. Scan flops come in by the scan swap after the floorplan,
# and delay cells only by hold repair.
set_dont_use {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_dlygate4sd* sg13g2_lgcp_1
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dfrbp_*
    sg13g2_ebufn_* sg13g2_einvn_*
}

# Registers
# Register names must match the RTL for the sign-off RTL check, and a register never holds the
# complement, so that equivalence checking can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top $::env(TOP) -parameter LANES=$::env(LANES) {*}$::env(SYNTH_RTL)
read_sdc $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# Results
report_results > $out_dir/results.rpt
report_design_area > $out_dir/area.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_netlist $::env(SYNTH_NETLIST)
