#!/bin/bash
# Equivalence check of a layout database against the RTL, in functional mode
# Usage: equiv_job.sh inputs DIR DATABASE, then equiv_job.sh run DIR (exit code of eqcheck)
set -euo pipefail

usage="usage: equiv_job.sh inputs DIR DATABASE | run DIR"
step=${1:?$usage}
mkdir -p "${2:?$usage}"

# eqcheck refuses a path through a symbolic link, and build/ is one.
dir=$(realpath "$2")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
)
io_lib=$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

case $step in
inputs)
    database=$(realpath "${3:?$usage}")
    rm -rf "$dir/in" "$dir/out"
    mkdir -p "$dir/in" "$dir/out"

    # Netlist of the layout
    # Pad-ring corners and fillers have no logic and no timing view, so they are left out.
    cat > "$dir/netlist.tcl" <<EOF
read_db $database
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*} $dir/in/net.v
EOF
    laypnr -exit "$dir/netlist.tcl" > "$dir/netlist.log" 2>&1 || { tail -20 "$dir/netlist.log"; exit 5; }

    # Reference
    lib_flags=()
    for lib in "${libs[@]}" "$io_lib"; do
        lib_flags+=(--lib "$lib")
    done
    gatesyn ref --top "$TOP" "${lib_flags[@]}" -G "LANES=$LANES" \
        --findings "$dir/in/findings.txt" -o "$dir/in/ref.v" $EQUIV_RTL > "$dir/ref.log" 2>&1 \
        || { tail -20 "$dir/ref.log"; exit 5; }

    # Pad models
    # Library pad cells would be boxes, and test_mode and scan_en would then reach the core as
    # free values behind their pads. As plain wires the held inputs pass through, so the I/O
    # library stays out of the job. The power pads have no logic pins.
    cat > "$dir/in/pads.v" <<EOF
module sg13g2_IOPadIn (input pad, output p2c);
    assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (input c2p, output pad);
    assign pad = c2p;
endmodule
module sg13g2_IOPadOut30mA (input c2p, output pad);
    assign pad = c2p;
endmodule
EOF
    for cell in sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss; do
        printf 'module %s ();\nendmodule\n' "$cell" >> "$dir/in/pads.v"
    done

    # Synthesis stages as hints, each with the same pad models
    cp -r "$EQUIV_STAGES" "$dir/in/stages"
    for stage in "$dir"/in/stages/*.v; do
        cat "$dir/in/pads.v" >> "$stage"
    done

    # Job
    # The design has no scan-out port of its own (the chains leave through the dac_data muxes
    # under test_mode), so no port is taken off either design. The mode asks for reset_cycles,
    # but with three clocks no tick is counted, so the proof starts at the reset itself.
    quoted=$(printf "'%s', " "${libs[@]}")
    cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/pads.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_cnv', 'spi_sclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
budget_wall_s: ${EQUIV_WALL:-1800}
threads: ${THREADS:-8}
report_json: out/report.json
log_file: out/eqcheck.log
trace_vcd: out/difference.vcd
EOF
    ;;

run)
    cd "$dir"
    status=0
    /usr/bin/time -f "%e s %M kB" -o time.txt eqcheck --config job.yaml > run.log 2>&1 || status=$?
    grep -h "Verdict:" run.log | tail -1 || tail -5 run.log
    echo "eqcheck exit $status, $(tail -1 time.txt)"
    exit $status
    ;;

*)
    echo "$usage" >&2
    exit 2
    ;;
esac
