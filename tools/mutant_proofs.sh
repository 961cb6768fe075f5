#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
repo=$(pwd -P)

budget=${BUDGET:-600}
threads=${THREADS:-4}
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
cases=$(realpath "${MUTANT_CASES:-tests/cases/mutants}") || exit 1

# JOBS
# Mutant, level of the proof and the exit that the checker must give: 0 proved equal, 1 refuted.
jobs=(
    "clamp_half_up      lane       0"
    "round_half_up      lane       1"
    "clamp_floor        lane       1"
    "flag_no_reset      cobija_bf  0"
    "flag_no_reset      gather     1"
    "flag_never_cleared gather     1"
    "flag_cleared_late  gather     1"
)
if [ $# -gt 0 ]; then
    chosen=()
    for job in "${jobs[@]}"; do
        for name in "$@"; do
            [ "${job%% *}" = "$name" ] && chosen+=("$job")
        done
    done
    jobs=("${chosen[@]}")
fi
if [ ${#jobs[@]} -eq 0 ]; then
    echo "mutant_proofs.sh: no job named $*" >&2
    exit 1
fi

mkdir -p "${MUTANT_DIR:-build/mutant_proofs}"
work=$(realpath "${MUTANT_DIR:-build/mutant_proofs}")
rm -rf "$work"/reference_*

# LIBRARIES
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
libs=()
for vt in LVT RVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libs+=($platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*)
    done
done
libs+=("$platform/lib/NLDM/fakeram_256x64.lib" "$platform/lib/NLDM/fakeram_256x128.lib")
for lib in "${libs[@]}"; do
    if [ ! -f "$lib" ]; then
        echo "mutant_proofs.sh: missing library $lib" >&2
        exit 1
    fi
done
if [ ${#libs[@]} -ne 17 ]; then
    echo "mutant_proofs.sh: expected 17 libraries, found ${#libs[@]}" >&2
    exit 1
fi
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
liberty=$(printf "'%s', " "${libs[@]}")

# LEVELS
# The lane has no reset, so each power-up of the mutant must act as one of the design. Gather and the top are
# compared after their reset, and a register that no reset sets may power up as anything.
level_flags() {
    case $1 in
        gather | cobija_bf) echo "-G LANES=5" ;;
    esac
}

level_job() {
    case $1 in
        lane)
            cat <<EOF
mode: replace
clock: ['clk']
EOF
            ;;
        gather)
            cat <<EOF
mode: reset
reset: {rst: 1}
reset_cycles: 2
unset_registers: fixed
clock: ['clk']
constants: {scan_en: 0}
EOF
            ;;
        cobija_bf)
            cat <<EOF
mode: reset
reset: {rst_n: 0, hresetn: 0}
reset_cycles: 4
settle_on: each_clock
unset_registers: fixed
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
EOF
            ;;
    esac
}

sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

# Writes the word-level reference of the RTL in folder $3 at level $1 into folder $2, once a run.
reference() {
    [ -f "$2/written" ] && return 0
    mkdir -p "$2"
    (cd "$3" && "$gatesyn" ref --top "$1" "${lib_flags[@]}" $(level_flags "$1") \
        -o "$2/ref.v" $sources) > "$2/ref.log" 2>&1 && touch "$2/written"
}

# Checks the exit against the report, so that a crash or a refused job never reads as a verdict.
verdict_of() {
    python3 - "$1" "$2" <<'EOF'
import json, sys
names = {0: "EQUIVALENT", 1: "NOT-EQUIVALENT"}
status = int(sys.argv[2])
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    print(f"no report ({error})")
    sys.exit(1)
if report.get("exit_code") != status or report.get("verdict") != names.get(status):
    print(f"report says {report.get('verdict')} with exit {report.get('exit_code')}")
    sys.exit(1)
print(report["verdict"])
EOF
}

# Runs the checker in folder $1 on in/ref.v against in/net.v at level $2.
prove() {
    local folder=$1 level=$2
    {
        cat <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty%, }]
golden_x: free
coarse_cells: true
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
        level_job "$level"
    } > "$folder/job.yaml"
    rm -f "$folder/report.json" "$folder/eqcheck.log"
    local status=0
    (cd "$folder" && timeout $((budget + 600)) "$eqcheck" --config job.yaml > run.log 2>&1) || status=$?
    return $status
}

# PROOFS
passed=0
failed=0
for job in "${jobs[@]}"; do
    read -r name level expected <<< "$job"
    start=$(date +%s)
    folder=$work/${name}_$level
    patch_file=$cases/$name.patch
    rm -rf "$folder"
    mkdir -p "$folder/copy" "$folder/proof/in"

    result=""
    if [ ! -f "$patch_file" ]; then
        result="missing $patch_file"
    elif ! cp -r rtl design.json "$folder/copy/" ||
         ! patch -s -p1 -d "$folder/copy" < "$patch_file" > "$folder/patch.log" 2>&1; then
        result="patch does not apply, see $folder/patch.log"
    elif ! reference "$level" "$work/reference_$level" "$repo"; then
        result="no reference, see $work/reference_$level/ref.log"
    elif ! (cd "$folder/copy" && "$gatesyn" --top "$level" "${lib_flags[@]}" $(level_flags "$level") \
            --period 833 --same-polarity --registers keep --effort 1 --threads "$threads" \
            --stages "$folder/proof/in/stages" -o "$folder/proof/in/net.v" $sources) > "$folder/synth.log" 2>&1; then
        result="synthesis failed, see $folder/synth.log"
    else
        cp "$work/reference_$level/ref.v" "$work/reference_$level/ref.v.boxes" "$folder/proof/in/"
        status=0
        prove "$folder/proof" "$level" || status=$?
        verdict=$(verdict_of "$folder/proof/report.json" "$status")
        if [ "$status" -ne "$expected" ]; then
            result="exit $status ($verdict), expected $expected"
        elif [ "$verdict" != EQUIVALENT ] && [ "$verdict" != NOT-EQUIVALENT ]; then
            result="exit $status but $verdict"
        fi
    fi

    # The netlist of a proved mutant must also equal the mutant's own RTL, so that the proof reaches the source.
    if [ -z "$result" ] && [ "$expected" -eq 0 ]; then
        mkdir -p "$folder/link/in"
        if ! reference "$level" "$folder/link/in" "$folder/copy"; then
            result="no reference of the mutant, see $folder/link/in/ref.log"
        else
            cp -r "$folder/proof/in/net.v" "$folder/proof/in/stages" "$folder/link/in/"
            status=0
            prove "$folder/link" "$level" || status=$?
            verdict=$(verdict_of "$folder/link/report.json" "$status")
            if [ "$status" -ne 0 ] || [ "$verdict" != EQUIVALENT ]; then
                result="netlist against the mutant's RTL: exit $status ($verdict)"
            fi
        fi
    fi

    seconds=$(( $(date +%s) - start ))
    if [ -z "$result" ]; then
        passed=$((passed + 1))
        printf 'PASS  %-20s %-10s exit %s as expected, %s s\n' "$name" "$level" "$expected" "$seconds"
    else
        failed=$((failed + 1))
        printf 'FAIL  %-20s %-10s %s, %s s\n' "$name" "$level" "$result" "$seconds"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
