# Picture of a stage from its DEF (run by openroad, which cannot read the layout database)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach ram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$ram.lef
}
read_def $::env(PICTURE_DEF)

# Cells and SRAMs in view, supply wires hidden
save_image -resolution [expr {$::env(PICTURE_RESOLUTION) + 0.0}] -display_option {Nets/Power false} \
    $::env(PICTURE_PNG)
