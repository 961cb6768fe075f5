#!/bin/bash
# Runs TOP of a gate-level file list in the four-state simulator, every register starting at X.
# Usage: tools/gate_sim.sh FILES.f TOP [SEED]; SIM_CMD and THREADS come from tools.mk.
set -euo pipefail
files=$1
top=$2
seed=${3:-1}
threads=${THREADS:-4}
exec ${SIM_CMD:-poppy sim} -f "$files" --top "$top" --seed "$seed" --timescale 1ns/1ps -nospecify \
    --threads "$threads" --build-threads "$threads"
