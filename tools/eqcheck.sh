#!/bin/bash
# Proves a gate netlist equal to the RTL with eqcheck, scan_en held at 0 and the scan outputs left out.
# Usage: tools/eqcheck.sh [NETLIST]   (default build/synth/cobija_bf.v)
# Settings: LANES, STAGES (synthesis stages), EQCHECK_DIR, BUDGET (s), THREADS, GOLDEN_X.
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/synth/cobija_bf.v}
lanes=${LANES:-5}
stages=${STAGES:-build/synth/stages}
budget=${BUDGET:-3600}
threads=${THREADS:-4}
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}

for input in "$netlist" "$stages" design.json; do
    if [ ! -e "$input" ]; then
        echo "eqcheck.sh: missing $input" >&2
        exit 2
    fi
done

# WORK FOLDER
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs one level below.
mkdir -p "${EQCHECK_DIR:-build/eqcheck}"
work=$(realpath "${EQCHECK_DIR:-build/eqcheck}")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# LIBRARIES
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
libs=()
for vt in LVT RVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libs+=($(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*))
    done
done
libs+=("$platform/lib/NLDM/fakeram_256x64.lib" "$platform/lib/NLDM/fakeram_256x128.lib")

# REFERENCE
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
"$gatesyn" ref --top cobija_bf "${lib_flags[@]}" -G "LANES=$lanes" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources

# The netlist has to agree whatever an x of the RTL holds. GOLDEN_X=dont_care lets an x take any value, a weaker
# claim for RTL whose x values synthesis was free to fill.
golden_x=${GOLDEN_X:-free}
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    echo "eqcheck.sh: the reference holds x values, see $work/in/ref.findings"
fi

# NETLIST AND HINTS
python3 tools/eqcheck/strip_netlist.py "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" tools/eqcheck/job.yaml > "$work/job.yaml"

# PROOF
cd "$work"
start=$(date +%s)
status=0
"$eqcheck" --config job.yaml || status=$?
echo "eqcheck.sh: $netlist against the RTL (LANES=$lanes): exit $status after $(( $(date +%s) - start )) s"
exit $status
