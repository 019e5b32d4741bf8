#!/bin/sh
# ------------------------------------------------------------------
# gate_sim.sh  Four-state netlist simulation of one file list
# ------------------------------------------------------------------

# Arguments: file list, top module, seed, then plusargs. Timing checks
# and specify paths stay off, so cells switch in zero time.
set -eu

files=$1
top=$2
seed=$3
shift 3

exec ${POPPY:-poppy} sim -f "$files" --top "$top" --seed "$seed" -nospecify --timescale 1ns/1ps "$@"
