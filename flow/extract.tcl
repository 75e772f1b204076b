# Parasitics of a routed stage for the timing ECO, from the DEF, with the kit's extraction rules
#
# This runs in OpenROAD rather than in the layout tool, whose own extraction read the routed
# layout of run r09 up to 0.5 ns faster than the sign-off on long nets with weak drivers (the
# read mux of regs met by 0.08 ns there and missed by 0.33 ns at sign-off). The rules carry one
# model, which serves every corner.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach ram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$ram.lef
}
read_def $::env(EXTRACT_DEF)

# Each port joins its pad's bond pin by overlap, and the router's stub wire inside that pin stops
# the extraction (ODB-0420). The final stage removes these stubs too.
foreach port [[ord::get_db_block] getBTerms] {
    set wire [[$port getNet] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
