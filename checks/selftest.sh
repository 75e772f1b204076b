#!/bin/bash
# Bad inputs for the layout checks: each run must fail and print every message listed for it
set -u
cd "$(dirname "$0")/.."

run="openroad -no_init -no_splash -exit"
cases=tests/cases
logs=${SELFTEST_DIR:-build/ptx/checks/selftest}
mkdir -p "$logs"
missed=0

# expect NAME 'MESSAGE;MESSAGE...' VAR=VALUE... SCRIPT
expect() {
    local name=$1 messages=$2
    shift 2
    local log=$logs/$name.log
    env "$@" > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        echo "selftest: $name passed, but it must fail (log $log)"
        missed=$((missed + 1))
        return
    fi
    local message
    IFS=';' read -ra expected <<< "$messages"
    for message in "${expected[@]}"; do
        if ! grep -qF -- "$message" "$log"; then
            echo "selftest: $name failed (exit $status) without \"$message\" (log $log)"
            missed=$((missed + 1))
            return
        fi
    done
    echo "selftest: $name failed as expected (exit $status): $(grep -m1 -F -- "${expected[0]}" "$log")"
}

expect floorplan_keepout \
    'overlap the keep-out;no placement blockage covers the keep-out;Metal1 shapes in the keep-out;Metal2 shapes in the keep-out' \
    CHECK_DEF=$cases/floorplan_bad.def CHECK_FLOORPLAN_DEF=$cases/floorplan_bad.def CHECK_PLACE_DEF=$cases/floorplan_bad.def \
    $run checks/floorplan_check.tcl
expect floorplan_pads \
    'pad of fault (u_pad_fault.u_cell) is on the south edge, planned west;pad of fault lies alongside the keep-out' \
    CHECK_DEF=$cases/floorplan_bad.def CHECK_FLOORPLAN_DEF=$cases/floorplan_bad.def CHECK_PLACE_DEF=$cases/floorplan_bad.def \
    $run checks/floorplan_check.tcl
expect floorplan_macros \
    'stands 0.00 um apart, planned 2.0 +- 0.5;is not mirrored back to back (R0 R0);has its pins facing south south' \
    CHECK_DEF=$cases/floorplan_bad.def CHECK_FLOORPLAN_DEF=$cases/floorplan_bad.def CHECK_PLACE_DEF=$cases/floorplan_bad.def \
    $run checks/floorplan_check.tcl
expect floorplan_layers \
    'signal nets above Metal5, first spare_out (TopMetal1);names TopMetal1 as the top signal layer, not Metal5' \
    CHECK_DEF=$cases/floorplan_bad.def CHECK_FLOORPLAN_DEF=$cases/floorplan_bad.def CHECK_PLACE_DEF=$cases/floorplan_bad.def \
    FLOW_SETTINGS=$cases/floorplan_bad_settings.tcl $run checks/floorplan_check.tcl
expect floorplan_utilization \
    'floorplan utilization 66.46% is outside 18.76 to 52.0;floorplan core of tests/cases/floorplan_bad_core.def is (60.00, 60.48, 135.84, 136.08)' \
    CHECK_DEF=$cases/floorplan_bad.def CHECK_FLOORPLAN_DEF=$cases/floorplan_bad_core.def CHECK_PLACE_DEF=$cases/floorplan_bad.def \
    $run checks/floorplan_check.tcl
expect floorplan_no_def \
    'CANNOT RUN CHECK_DEF: no readable file' \
    CHECK_DEF=$cases/missing.def $run checks/floorplan_check.tcl
expect scan_unstitched \
    'no chains: no adc_data scan input reaches the SCD pin' \
    CHECK_DEF=$cases/scan_unstitched.def $run checks/scan_check.tcl
expect scan_faults \
    'chain 5: 1 flops off group 1;chain lengths 2 to 3 are 33.3% apart;1 flops are on no chain;group 1 holds 21.2%' \
    CHECK_DEF=$cases/scan_bad.def $run checks/scan_check.tcl
expect scan_no_spares \
    'no flop off the chains matches the spare pattern eco2_spare*_flop' \
    CHECK_DEF=$cases/scan_bad.def SPARE_FLOPS='eco2_spare*_flop' $run checks/scan_check.tcl
expect scan_no_gates \
    'CANNOT RUN no input pad on port scan_en' \
    CHECK_DEF=$cases/floorplan_bad.def $run checks/scan_check.tcl
expect clock_skew \
    'clk_group2 arrival spread 1.782 ns at the slow corner' \
    CHECK_DEF=$cases/clock_skew.def CHECK_SDC=$cases/clock_skew.sdc CHECK_SPEF=$cases/clock_skew.spef \
    $run checks/clock_check.tcl
expect clock_ideal \
    'NOT JUDGED: no clock tree yet' \
    CHECK_DEF=$cases/clock_skew.def CHECK_SDC=$cases/clock_skew.sdc $run checks/clock_check.tcl
expect hold_heavy \
    'hold buffers are 50.00% of the standard-cell area;hold buffers on SRAM inputs 49 um2' \
    CHECK_DEF=$cases/hold_heavy.def $run checks/hold_share.tcl

if [ $missed -gt 0 ]; then
    echo "selftest: $missed cases did not fail as expected"
    exit 1
fi
echo "selftest: every case failed as expected"
