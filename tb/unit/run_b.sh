#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/unit_b}
mkdir -p "$out"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }

rtl=$root/rtl
models=$root/tb/models
misses=()

build() {
    local top=$1
    shift
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTH -Wno-LATCH -Wno-INITIALDLY \
        --Mdir "$out/$top" --top-module "$top" -o "$top" "$@" > "$out/$top.build.log" 2>&1
}

# DIVIDER
if build srt_div_tb "$root/tb/unit/srt_div_tb.sv" "$rtl/srt_div.v"; then
    if "$out/srt_div_tb/srt_div_tb" > "$out/srt_div_tb.log" 2>&1 && grep -q "^PASS" "$out/srt_div_tb.log" \
            && ! grep -q "%Error\|Assertion failed" "$out/srt_div_tb.log"; then
        grep "divisions checked" "$out/srt_div_tb.log"
    else
        misses+=("srt_div_tb")
    fi
else
    misses+=("srt_div_tb build")
fi

# PEAK SEARCH, REFINE, OUTPUT
cases=()
for folder in "$root"/tests/cases/*/; do
    [ -f "${folder}img_el2.hex" ] && cases+=("$folder")
done
if [ ${#cases[@]} -eq 0 ]; then
    echo "FAIL: no vector folders under tests/cases"
    exit 1
fi

if build peak_tb "$root/tb/unit/peak_tb.sv" "$rtl/peak_search.v" "$rtl/peak_refine.v" "$rtl/srt_div.v" \
        "$rtl/pk_out.v" "$rtl/clk_gate.v" "$rtl/sram_256x128.v" "$models/fakeram_256x128.v" \
        "$models/ICGx1_ASAP7_75t_L.v"; then
    for folder in "${cases[@]}"; do
        name=$(basename "$folder")
        flip=0
        for stall in 0 50 90; do
            log=$out/peak_tb.$name.$stall.log
            if "$out/peak_tb/peak_tb" +case="${folder%/}" +stall=$stall +seed=$((stall + 1)) +flip=$flip \
                    > "$log" 2>&1 && grep -q "^PASS" "$log" && ! grep -q "ERROR\|%Error\|Assertion failed" "$log"; then
                grep "^peak_tb " "$log"
            else
                grep -m 3 "ERROR\|%Error\|Assertion failed" "$log"
                misses+=("peak_tb $name stall $stall flip $flip")
            fi
            flip=$((flip + 1))
        done
    done
else
    misses+=("peak_tb build")
fi

if [ ${#misses[@]} -ne 0 ]; then
    printf 'MISS: %s\n' "${misses[@]}"
    exit 1
fi
echo "PASS run_b"
