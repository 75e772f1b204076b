#!/bin/bash
# Compare points whose function differs between release 1.0's netlist and the ECO's, by eqcheck
# Usage: eco1_changed.sh DIR OLD.v NEW.v OLD_STAGES NEW_STAGES OUT.txt
#
# Registers are paired by name and compared one to one, so each register's data, clock and clear
# pins, the SRAM and pad inputs and the ports are compare points over the same free register
# outputs. eqcheck names only some of the differing points in one run, so the known ones are
# tied low in copies of both netlists and the check runs again, until the copies prove equal.
# Registers that only the new netlist has get a placeholder in the old copy.
#
# The two netlists come from separate flat syntheses, so the correlation lane's multiplier is built
# differently in each and its product points may stay undecided within the budget. A round that
# ends undecided (exit 2) with no difference found is taken as the last one when every undecided
# point lies outside the scopes that the RTL change touches (ECO1_CHANGED_SCOPES, prefixes of
# instance names): those points are taken as unchanged and listed in DIR/undecided.txt. The
# sign-off's equivalence and RTL checks on the ECO's layout judge them again.
set -euo pipefail

usage="usage: eco1_changed.sh DIR OLD.v NEW.v OLD_STAGES NEW_STAGES OUT.txt"
[ $# -eq 6 ] || { echo "$usage" >&2; exit 2; }
mkdir -p "$1"

# eqcheck refuses a path through a symbolic link, and build/ is one.
dir=$(realpath "$1")
old=$(realpath "$2")
new=$(realpath "$3")
old_stages=$(realpath "$4")
new_stages=$(realpath "$5")
out=$(realpath -m "$6")
helper=$(realpath "$(dirname "$0")/../flow/eco1_netlist.py")
rounds=${ECO1_CHANGED_ROUNDS:-8}
scopes=${ECO1_CHANGED_SCOPES:?"set ECO1_CHANGED_SCOPES to the instance prefixes that the RTL change touches"}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
)
quoted=$(printf "'%s', " "${libs[@]}")

rm -rf "$dir/in" "$dir/out" "$dir"/round* "$dir/undecided.txt"
mkdir -p "$dir/in"
cp -r "$old_stages" "$dir/in/old_stages"
cp -r "$new_stages" "$dir/in/new_stages"
: > "$dir/known.txt"

# Job
# The pads and SRAMs are boxes of their Liberty views, compared at their pins. The synthesis
# stages of both netlists guide the search through the arithmetic, whose points are left open
# without them.
cat > "$dir/job.yaml" <<EOF
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${quoted%, }]
registers: paired
clock: ['clk_core', 'clk_cnv', 'spi_sclk']
control_rule: off
hints: ['in/old_stages', 'in/new_stages']
max_reported_differences: 10000
budget_wall_s: ${ECO1_EQUIV_WALL:-900}
threads: ${THREADS:-8}
report_json: out/report.json
log_file: out/eqcheck.log
EOF

cd "$dir"
for round in $(seq 1 "$rounds"); do
    python3 "$helper" copies "$old" "$new" known.txt in/golden.v in/candidate.v added.txt > copies.log
    rm -rf out
    mkdir out
    status=0
    /usr/bin/time -f "%e s %M kB" -o time.txt eqcheck --config job.yaml > run.log 2>&1 || status=$?
    mkdir -p "round$round"
    cp run.log time.txt out/report.json "round$round/" 2>/dev/null || true
    verdict=$(grep -h "Verdict:" run.log | tail -1 || true)
    echo "eco1_changed: round $round, $(wc -l < known.txt) points tied, exit $status, $(tail -1 time.txt): ${verdict#*Verdict: }"
    case $status in
    0)
        sort -u known.txt added.txt > "$out.new"
        mv "$out.new" "$out"
        echo "eco1_changed: $(wc -l < "$out") changed points, $(wc -l < added.txt) of them on new registers"
        exit 0
        ;;
    1)
        found=$(python3 - out/report.json known.txt <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
known = set(line.strip() for line in open(sys.argv[2]) if line.strip())
points = [difference["candidate"] for difference in report["comparison"]["differences"]]
fresh = sorted(set(points) - known)
with open(sys.argv[2], "a") as out:
    for point in fresh:
        out.write(point + "\n")
print(len(fresh))
EOF
)
        if [ "$found" -eq 0 ]; then
            echo "eco1_changed: the report names no difference that is not tied already" >&2
            exit 1
        fi
        ;;
    2)
        python3 - out/report.json "$scopes" undecided.txt <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
scopes = sys.argv[2].split()
diagnosis = report["diagnosis"]
if report["comparison"]["differences"] or diagnosis["failing"]:
    sys.exit("eco1_changed: the undecided round also found differences")
points = [entry["point"] for entry in diagnosis["open"]]
if not points or len(points) != int(diagnosis["undecided"]):
    sys.exit(f"eco1_changed: the report lists {len(points)} undecided points of {diagnosis['undecided']}")
inside = [point for point in points if any(point.startswith(scope) for scope in scopes)]
if inside:
    sys.exit(f"eco1_changed: {len(inside)} undecided points lie in the changed scopes, first {inside[0]}")
with open(sys.argv[3], "w") as out:
    for entry in diagnosis["open"]:
        out.write(f"{entry['point']} {entry['reason']} {entry['gates']} gates\n")
print(f"eco1_changed: {len(points)} points undecided ({diagnosis['open'][0]['reason']}), all outside {' '.join(scopes)}, taken as unchanged (undecided.txt)")
EOF
        sort -u known.txt added.txt > "$out.new"
        mv "$out.new" "$out"
        echo "eco1_changed: $(wc -l < "$out") changed points, $(wc -l < added.txt) of them on new registers"
        exit 0
        ;;
    *)
        tail -5 run.log >&2
        exit "$status"
        ;;
    esac
done
echo "eco1_changed: still not equal after $rounds rounds" >&2
exit 1
