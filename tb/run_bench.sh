#!/bin/bash
set -u

# BENCH_RTL is taken from where the script is called
RTL=rtl
if [ -n "${BENCH_RTL:-}" ]; then
    if ! RTL=$(cd "$BENCH_RTL" 2> /dev/null && pwd); then
        echo "BENCH_RTL: no folder $BENCH_RTL"
        echo "0 passed, 1 failed"
        exit 1
    fi
fi
cd "$(dirname "$0")/.."

RUNS=(
    "+test=workload +case=workload"
    "+test=stream +case=random +repeat=4 +stall_in=1 +stall_out=1"
    "+test=stream +case=saturation,targets +stall_out=1"
    "+test=stream +case=flat,plateau,halfbin,ties,wrap,threshold,hidden +sram_preload=tests/cases/hidden/preload.txt"
    "+test=stream +case=workload +repeat=2 +stall_in=1 +stall_out=2"
    "+test=malformed +case=targets"
    "+test=ahb +case=targets +sram_fill=random +sram_seed=21"
    "+test=control +case=workload"
    "+test=compute_reset +case=workload,clipped +sram_fill=ones"
    "+test=fabric_reset +case=workload"
    "+test=soak +case=workload +repeat=3 +stall_in=1 +stall_out=1"
    "+test=reset_random,clipped +case=clipped,workload +seed=1"
)
PERIOD_NS=${BENCH_PERIOD_NS:-0.943}
BUILD=${BENCH_BUILD:-build/bench}
MODE=verilator
SELECTED=()

for argument in "$@"; do
    case "$argument" in
        --simulator) MODE=simulator ;;
        --list)
            for index in "${!RUNS[@]}"; do
                echo "$((index + 1)): ${RUNS[$index]}"
            done
            exit 0 ;;
        *) SELECTED+=("$argument") ;;
    esac
done
if [ ${#SELECTED[@]} -eq 0 ]; then
    for index in "${!RUNS[@]}"; do
        SELECTED+=("$((index + 1))")
    done
fi
mkdir -p "$BUILD"

# FILE LIST
FILES=tb/bench.f
if [ "$RTL" != rtl ]; then
    FILES="$BUILD/bench.f"
    sed "s#^rtl/#$RTL/#" tb/bench.f > "$FILES"
    while read -r file; do
        if [ ! -f "$file" ]; then
            echo "$file is missing"
            echo "0 passed, ${#SELECTED[@]} failed"
            exit 1
        fi
    done < "$FILES"
    echo "RTL from $RTL"
fi

# BUILD
if [ "$MODE" = verilator ]; then
    echo "building in $BUILD/obj"
    if ! verilator --binary --timing --assert -Wno-fatal -f "$FILES" --top-module cobija_bf_tb -j 4 \
            --Mdir "$BUILD/obj" -o cobija_bf_tb > "$BUILD/build.log" 2>&1; then
        grep -m 20 "%Error" "$BUILD/build.log"
        echo "build failed, see $BUILD/build.log"
        echo "0 passed, ${#SELECTED[@]} failed"
        exit 1
    fi
    COMMAND=("$BUILD/obj/cobija_bf_tb")
else
    # the simulator command (file list, top and seed included) comes from tools/tools.mk
    if [ -z "${BENCH_SIMULATOR:-}" ] && [ -f tools/tools.mk ]; then
        BENCH_SIMULATOR=$(make --no-print-directory -s -f tools/tools.mk \
            -f <(printf 'print-bench-simulator:\n\t@echo $(BENCH_SIMULATOR)\n') print-bench-simulator 2>/dev/null)
    fi
    if [ -z "${BENCH_SIMULATOR:-}" ]; then
        echo "BENCH_SIMULATOR is not set and tools/tools.mk does not define it"
        echo "0 passed, ${#SELECTED[@]} failed"
        exit 1
    fi
    read -r -a COMMAND <<< "$BENCH_SIMULATOR"
    if [ "$FILES" != tb/bench.f ]; then
        found=0
        for index in "${!COMMAND[@]}"; do
            if [ "${COMMAND[$index]}" = tb/bench.f ]; then
                COMMAND[$index]=$FILES
                found=1
            fi
        done
        if [ $found -eq 0 ]; then
            echo "BENCH_RTL needs tb/bench.f in the simulator command"
            echo "0 passed, ${#SELECTED[@]} failed"
            exit 1
        fi
    fi
fi

# RUNS
passed=0
failed=0
for number in "${SELECTED[@]}"; do
    if ! [[ "$number" =~ ^[0-9]+$ ]] || [ "$number" -lt 1 ] || [ "$number" -gt ${#RUNS[@]} ]; then
        failed=$((failed + 1))
        echo "FAIL $number: no such run"
        continue
    fi
    run=${RUNS[$((number - 1))]}
    log="$BUILD/run_${MODE}_${number}.log"
    read -r -a plusargs <<< "$run"
    start=$(date +%s%N)
    timeout 600 "${COMMAND[@]}" "${plusargs[@]}" "+case_root=tests/cases/" "+period_ns=$PERIOD_NS" > "$log" 2>&1
    status=$?
    milliseconds=$((($(date +%s%N) - start) / 1000000))
    last=$(grep "^BENCH" "$log" | tail -n 1)
    figure=$(grep -m 1 "^FIGURE" "$log")
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed\|\$error" "$log"; then
        passed=$((passed + 1))
        printf "PASS %2d  %6d ms  %s %s\n" "$number" "$milliseconds" "$run" "$figure"
    else
        failed=$((failed + 1))
        printf "FAIL %2d  %6d ms  %s (exit %d, %s)\n" "$number" "$milliseconds" "$run" "$status" "$log"
        grep -m 5 "BENCH FAIL\|%Error\|Assertion\|rror" "$log" | sed 's/^/        /'
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
