#!/bin/bash
# Runs a testbench in poppy, four-state, without the cells' specify blocks: simulate.sh TOP FILELIST [PLUSARGS...]
set -euo pipefail
top=$1
list=$2
shift 2
exec poppy sim -nospecify --timescale 1ns/1ps --threads "${THREADS:-8}" --seed 1 --top "$top" -f "$list" "$@"
