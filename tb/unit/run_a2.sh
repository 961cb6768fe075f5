#!/bin/bash
# Runs the calibration and interpolation unit benches on every case folder, with both lane counts.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${UNIT_BUILD:-build/unit}
mkdir -p "$build"

models="tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v"
calib_sources="tb/unit/calib_tb.sv rtl/tap_seq.v rtl/gather.v rtl/lane.v rtl/clk_gate.v rtl/sram_256x64.v rtl/sram_256x128.v $models"
interp_sources="tb/unit/interp_tb.sv rtl/interp.v rtl/sram_256x64.v rtl/sram_256x128.v $models"

# A vector case is a folder with a config.hex.
cases=$(find tests/cases -mindepth 2 -maxdepth 2 -name config.hex -printf '%h\n' | sort)
if [ -z "$cases" ]; then
    echo "FAIL: no vector cases in tests/cases"
    exit 1
fi

failures=0

# A run passes when it exits 0, prints PASS and reports no error.
check() {
    local name=$1
    local log=$build/$name.log
    shift
    if "$@" > "$log" 2>&1 && grep -q "PASS" "$log" && ! grep -q "ERROR\|%Error" "$log"; then
        echo "pass  $name  $(grep -m1 'cycles after start' "$log" | sed 's/.*: done/done/')"
    else
        echo "FAIL  $name (see $log)"
        failures=$((failures + 1))
    fi
}

# A run on a bad input must fail.
refuse() {
    local name=$1
    local log=$build/$name.log
    shift
    if "$@" > "$log" 2>&1 && grep -q "PASS" "$log"; then
        echo "FAIL  $name: bad input accepted (see $log)"
        failures=$((failures + 1))
    else
        echo "pass  $name: bad input refused"
    fi
}

# BUILD
build_verilator() {
    local name=$1
    local top=$2
    shift 2
    if ! verilator --binary --timing --assert -j 4 -Wno-fatal --top-module "$top" -Mdir "$build/$name" -o "$top" "$@" \
        > "$build/$name.build.log" 2>&1; then
        echo "FAIL  build $name (see $build/$name.build.log)"
        exit 1
    fi
}

build_verilator calib_l4 calib_tb -GLANES=4 $calib_sources
build_verilator calib_l5 calib_tb -GLANES=5 $calib_sources
build_verilator interp interp_tb $interp_sources

# CASES
for folder in $cases; do
    name=$(basename "$folder")
    check "calib_l4_$name" "$build/calib_l4/calib_tb" "+case=$folder"
    check "calib_l5_$name" "$build/calib_l5/calib_tb" "+case=$folder"
    check "interp_$name" "$build/interp/interp_tb" "+case=$folder"
done

# SECOND SIMULATOR
# Icarus runs one case per bench, because it takes seconds a detection.
first=$(echo "$cases" | grep -m1 random || echo "$cases" | head -1)
for lanes in 4 5; do
    iverilog -g2012 -P calib_tb.LANES=$lanes -s calib_tb -o "$build/calib_l$lanes.vvp" $calib_sources \
        > "$build/calib_l$lanes.iverilog.log" 2>&1 || echo "FAIL  icarus build calib_l$lanes"
    check "icarus_calib_l${lanes}_$(basename "$first")" vvp -n "$build/calib_l$lanes.vvp" "+case=$first"
done
iverilog -g2012 -s interp_tb -o "$build/interp.vvp" $interp_sources > "$build/interp.iverilog.log" 2>&1 \
    || echo "FAIL  icarus build interp"
check "icarus_interp_$(basename "$first")" vvp -n "$build/interp.vvp" "+case=$first"

# BAD INPUTS
# One flipped bit in each expected image, and a folder without files.
bad=$build/bad_case
rm -rf "$bad"
cp -r "$first" "$bad"
awk 'NR == 10 { $0 = substr($0, 1, 31) (substr($0, 32, 1) == "0" ? "1" : "0") } { print }' "$first/img_cal.hex" > "$bad/img_cal.hex"
awk 'NR == 2 { $0 = substr($0, 1, 31) (substr($0, 32, 1) == "0" ? "1" : "0") } { print }' "$first/img_interp.hex" > "$bad/img_interp.hex"
refuse calib_l4_flipped_image "$build/calib_l4/calib_tb" "+case=$bad"
refuse interp_flipped_image "$build/interp/interp_tb" "+case=$bad"
mkdir -p "$build/empty_case"
refuse calib_l4_missing_files "$build/calib_l4/calib_tb" "+case=$build/empty_case"
refuse interp_missing_files "$build/interp/interp_tb" "+case=$build/empty_case"

if [ "$failures" -ne 0 ]; then
    echo "$failures failed"
    exit 1
fi
echo "all passed"
