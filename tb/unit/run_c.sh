#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
jobs=${JOBS:-4}
cases=${CASES:-"targets random workload flat"}
mkdir -p "$build"
cd "$root"

command -v verilator > /dev/null || { echo "run_c: verilator not found"; exit 1; }

sources=$(ls rtl/*.v)
models="tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v
    tb/models/TIELOx1_ASAP7_75t_L.v tb/models/TIEHIx1_ASAP7_75t_L.v"

# LINT OF THE TOP
verilator --lint-only -Wall -Wno-LATCH --top-module cobija_bf $sources $models > "$build/top.lint.log" 2>&1 || true
grep -E "^%(Warning|Error)" "$build/top.lint.log" | grep -E "cobija_bf.v|ahb_slave.v|tap_access.v|det_in.v|det_ctrl.v|reset_sync.v" || true

# SMOKE RUNS AT FOUR AND FIVE LANES
status=0
for lanes in 4 5; do
    verilator --binary --timing --assert -j "$jobs" -Wno-fatal -GLANES=$lanes --top-module top_smoke_tb \
        -Mdir "$build/top$lanes" tb/unit/top_smoke_tb.sv $sources $models > "$build/top$lanes.build.log" 2>&1 \
        || { tail -20 "$build/top$lanes.build.log"; exit 1; }
    for name in $cases; do
        log="$build/top$lanes.$name.log"
        if [ ! -f "tests/cases/$name/out.hex" ]; then
            echo "top_smoke_tb: FAIL missing case folder tests/cases/$name"
            status=1
            continue
        fi
        "$build/top$lanes/Vtop_smoke_tb" +case="tests/cases/$name" > "$log" 2>&1 || true
        grep -E "detection_cycles|MISMATCH" "$log" | head -10 || true
        if grep -q "top_smoke_tb: PASS" "$log"; then
            echo "top_smoke_tb: PASS $name, LANES = $lanes"
        else
            grep -E "FAIL|Error|Fatal" "$log" | head -5 || true
            echo "top_smoke_tb: FAIL $name, LANES = $lanes"
            status=1
        fi
    done
done
exit $status
