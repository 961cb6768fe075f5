#!/bin/bash
set -u
cd "$(dirname "$0")/.."

RUNS=(
    "+test=workload +case=workload"
    "+test=stream +case=random +repeat=4 +stall_in=1 +stall_out=1"
    "+test=stream +case=saturation,targets +stall_out=1"
    "+test=stream +case=flat,plateau,halfbin,ties,wrap,threshold"
    "+test=stream +case=workload +repeat=2 +stall_in=1 +stall_out=2"
    "+test=malformed +case=targets"
    "+test=ahb +case=targets"
    "+test=control +case=workload"
    "+test=compute_reset +case=workload"
    "+test=fabric_reset +case=workload"
    "+test=soak +case=workload +repeat=3 +stall_in=1 +stall_out=1"
)
PERIOD_NS=0.943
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

# BUILD
if [ "$MODE" = verilator ]; then
    echo "building in $BUILD/obj"
    if ! verilator --binary --timing --assert -Wno-fatal -f tb/bench.f --top-module cobija_bf_tb -j 4 \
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
    timeout 600 "${COMMAND[@]}" "${plusargs[@]}" "+period_ns=$PERIOD_NS" > "$log" 2>&1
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
