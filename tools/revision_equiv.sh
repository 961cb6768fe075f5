#!/bin/bash
# Proves the working tree's RTL, with its revision tie cells, equal to release 2.2's RTL with eqcheck.
# Usage: tools/revision_equiv.sh [CASE]   (CASE: a folder whose revision_ties.v replaces rtl/revision_ties.v)
# Settings: BASE (commit of release 2.2), LANES, REVISION_DIR, BUDGET (s a proof), THREADS, EFFORT.
set -uo pipefail
cd "$(dirname "$0")/.."
repo=$(pwd -P)

base=${BASE:-4417f05}
lanes=${LANES:-5}
budget=${BUDGET:-900}
threads=${THREADS:-4}
effort=${EFFORT:-high}
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
    echo "revision_equiv.sh: FAIL $*"
    exit 2
}

case_dir=${1:-}
if [ -n "$case_dir" ]; then
    [ -f "$case_dir/revision_ties.v" ] || fail "missing $case_dir/revision_ties.v"
    case_dir=$(realpath "$case_dir")
    name=$(basename "$case_dir")
else
    name=current
fi

# WORK FOLDER
# eqcheck refuses paths through links and inputs in its own folder, so each proof runs in a real folder with
# its inputs one level below.
mkdir -p "${REVISION_DIR:-build/revision_equiv}"
work=$(realpath "${REVISION_DIR:-build/revision_equiv}")/$name
rm -rf "$work"
mkdir -p "$work/rtl_base" "$work/rtl_own"

cp -r rtl design.json "$work/rtl_own/" || fail "cannot copy the RTL"
if [ -n "$case_dir" ]; then
    cp "$case_dir/revision_ties.v" "$work/rtl_own/rtl/" || fail "cannot copy the case"
fi
git archive "$base" rtl design.json | tar -x -C "$work/rtl_base" || fail "no RTL at commit $base"

# LIBRARIES
platform=$FLOW_HOME/platforms/asap7
libs=()
for vt in LVT RVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libs+=($platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*)
    done
done
libs+=("$platform/lib/NLDM/fakeram_256x64.lib" "$platform/lib/NLDM/fakeram_256x128.lib")
for lib in "${libs[@]}"; do
    [ -f "$lib" ] || fail "missing library $lib"
done
[ ${#libs[@]} -eq 17 ] || fail "expected 17 libraries, found ${#libs[@]}"
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
liberty=$(printf "'%s', " "${libs[@]}")

# REFERENCES
# The tie cells stay library cells in the reference, so eqcheck reads them by their Liberty function.
reference() {
    local folder=$1
    local sources
    sources=$(cd "$folder" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
        fail "no file list in $folder/design.json"
    (cd "$folder" && "$gatesyn" ref --top cobija_bf "${lib_flags[@]}" -G "LANES=$lanes" --remove-port scan_out \
        --findings ref.findings -o ref.v $sources) > "$folder/ref.log" 2>&1 || fail "no reference, see $folder/ref.log"
}
reference "$work/rtl_base"
reference "$work/rtl_own"

# SYNTHESIS
start=$(date +%s)
(cd "$work/rtl_own" && "$gatesyn" "$repo/tools/synth.tcl" LANES="$lanes" OUT="$work/synth" \
    SDC="$repo/constraints/cobija_bf_flow.sdc" THREADS="$threads" EFFORT="$effort") > "$work/synth.log" 2>&1 ||
    fail "synthesis of $name failed, see $work/synth.log"
memories=$(grep -cE '^\s*fakeram_256x(64|128)\s' "$work/synth/cobija_bf.v")
echo "revision_equiv.sh: synthesis of $name: $(grep -E '^cells ' "$work/synth/results.txt"), $memories memories, $(( $(date +%s) - start )) s"

# PROOFS
# Runs the checker on the netlist against the reference of folder $2 in folder $1, and prints the verdict.
prove() {
    local folder=$1 rtl=$2
    mkdir -p "$folder/in"
    cp "$rtl/ref.v" "$rtl/ref.v.boxes" "$folder/in/"
    if ! python3 tools/eqcheck/strip_netlist.py "$work/synth/cobija_bf.v" "$folder/in/net.v"; then
        echo "no copy of the netlist"
        return 2
    fi
    cp -r "$work/synth/stages" "$folder/in/stages"
    cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'cobija_bf'
verilog_design2_top: 'cobija_bf'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
EOF
    local status=0
    (cd "$folder" && timeout $((budget + 300)) "$eqcheck" --config job.yaml > run.log 2>&1) || status=$?
    verdict "$folder/report.json" "$status"
}

# Checks the exit against the report, so that a crash or refused job never reads as a verdict. On a proof the
# boxes must be the memories alone: a tie cell read as a box would be compared at its pins and prove nothing.
verdict() {
    python3 - "$1" "$2" "$memories" <<'EOF'
import json, re, sys
status, memories = int(sys.argv[2]), int(sys.argv[3])
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    print(f"exit {status}, no report ({error})")
    sys.exit(2)
verdict = report.get("verdict")
if report.get("exit_code") != status:
    print(f"exit {status}, but the report says {verdict} with exit {report.get('exit_code')}")
    sys.exit(2)
if status == 0 and verdict == "EQUIVALENT":
    boxes = [int(m.group(1)) for a in report.get("assumes", [])
             if (m := re.match(r"boxes, compared at their pins alone: (\d+)$", a))]
    if boxes != [memories]:
        print(f"EQUIVALENT, but with boxes {boxes} where the netlist has {memories} memories")
        sys.exit(2)
    print(f"proved equal, {memories} boxes (the memories), {report['resources']['wall_s']:.0f} s")
    sys.exit(0)
if status == 1 and verdict == "NOT-EQUIVALENT":
    points = [d["golden"] for d in report.get("comparison", {}).get("differences", [])]
    if not points:
        print("NOT-EQUIVALENT without a difference")
        sys.exit(2)
    print(f"refuted, differs at {' '.join(points)}, {report['resources']['wall_s']:.0f} s")
    sys.exit(1)
print(f"exit {status}, {verdict}: {report.get('why', '')}")
sys.exit(2)
EOF
}

own=$(prove "$work/against_own" "$work/rtl_own")
status_own=$?
echo "revision_equiv.sh: $name netlist against its own RTL: $own"
[ $status_own -eq 0 ] || fail "$name: the netlist is not proved equal to its own RTL"

base_result=$(prove "$work/against_base" "$work/rtl_base")
status_base=$?
echo "revision_equiv.sh: $name netlist against release 2.2 ($base): $base_result"

if [ -z "$case_dir" ]; then
    [ $status_base -eq 0 ] || fail "$name is not proved equal to release 2.2"
    echo "revision_equiv.sh: PASS the RTL equals release 2.2's RTL with revision 0"
    exit 0
fi
[ $status_base -eq 1 ] || fail "$name is neither proved nor refuted against release 2.2"
points=$(python3 -c 'import json, sys; print(" ".join(d["golden"] for d in json.load(open(sys.argv[1]))["comparison"]["differences"]))' \
    "$work/against_base/report.json")
[ -s "$work/against_base/difference.vcd" ] || fail "$name: refuted without a counterexample trace"
echo "revision_equiv.sh: REFUTED $name differs from release 2.2 at $points, counterexample in $work/against_base/difference.vcd"
exit 1
