# Power grid: TopMetal ring and straps, Metal1 rails, Metal5 macro grids, pad connections

source [file dirname [info script]]/setup.tcl

load_stage macros

# Supply nets
# The SRAM array supply is the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Supply enters from the north and south pads only, so the TopMetal1 straps run north to south
# between the ring sides. The straps are sized for twice the estimated core power.
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths 12.0 -spacings 5.0 \
    -core_offsets 12.0 -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch 60.0 -offset 20.0 \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -spacing 5.0 -pitch 60.0 -offset 20.0 \
    -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAM supply pins run north to south on Metal4; Metal5 stripes cross them and meet the
# TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
    -halo 2.0 -starts_with POWER
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Keep-out check: no grid shape below TopMetal1
set block [ord::get_db_block]
set keepout [keepout_box]
set top_level [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                set level [[$via getBottomLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            if {$level < $top_level && [$shape xMax] > [$keepout xMin] && [$shape xMin] < [$keepout xMax] \
                && [$shape yMax] > [$keepout yMin] && [$shape yMin] < [$keepout yMax]} {
                error "pdn: $net shape below TopMetal1 inside the keep-out"
            }
        }
    }
}

check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

save_stage pdn
