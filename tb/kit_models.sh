#!/bin/sh
# Writes build/sim/kit_models.f: simulation models of the kit cells, pads and SRAMs that the RTL instantiates
set -e
root=$(pwd)
out=${1:-$root/build/sim}
mkdir -p "$out"
ref=$PDK_ROOT/ihp-sg13g2/libs.ref
# cells and pads from their Liberty, so that pad pins keep the directions that Liberty gives them
yosys -q -p "read_liberty -ignore_miss_func $ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/kit_cells.v"
yosys -q -p "read_liberty -ignore_miss_func $ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; write_verilog -noattr $out/kit_pads.v"
cat > "$out/kit_models.f" <<LIST
+define+FUNCTIONAL
$out/kit_cells.v
$root/tb/models/sg13g2_slgcp_1.v
$out/kit_pads.v
$ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LIST
