#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
jobs=${JOBS:-4}
mkdir -p "$build"
cd "$root"

command -v verilator > /dev/null || { echo "run_a1: verilator not found"; exit 1; }
ls tests/cases/*/img_el2.hex > /dev/null || { echo "run_a1: no vector folders in tests/cases"; exit 1; }

core_sources="rtl/bf_core.v rtl/fft_seq.v rtl/lane.v rtl/tap_seq.v rtl/gather.v rtl/interp.v
    rtl/clk_gate.v rtl/sram_256x64.v rtl/sram_256x128.v
    tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v"

# LANE
verilator --binary --timing -j "$jobs" -Wno-fatal --top-module lane_tb \
    -Mdir "$build/lane" tb/unit/lane_tb.sv rtl/lane.v > "$build/lane.build.log" 2>&1 \
    || { tail -20 "$build/lane.build.log"; exit 1; }
"$build/lane/Vlane_tb" | tee "$build/lane.log"
grep -q "lane_tb: PASS" "$build/lane.log"

# CORE AT FOUR AND FIVE LANES
status=0
for lanes in 4 5; do
    verilator --binary --timing -j "$jobs" -Wno-fatal -GLANES=$lanes --top-module bf_core_tb \
        -Mdir "$build/core$lanes" tb/unit/bf_core_tb.sv $core_sources > "$build/core$lanes.build.log" 2>&1 \
        || { tail -20 "$build/core$lanes.build.log"; exit 1; }
    for image in tests/cases/*/img_el2.hex; do
        folder=$(dirname "$image")
        log="$build/core$lanes.$(basename "$folder").log"
        if "$build/core$lanes/Vbf_core_tb" +case="$folder" > "$log" 2>&1 && grep -q "bf_core_tb: PASS" "$log"; then
            grep "bf_core_tb: PASS" "$log"
        else
            grep -E "MISMATCH|FAIL|Error|Fatal" "$log" | head -10
            echo "bf_core_tb: FAIL $folder, LANES = $lanes"
            status=1
        fi
    done
done

grep "cycles" "$build/core4.random.log"
exit $status
