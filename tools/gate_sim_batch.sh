#!/bin/sh
# ------------------------------------------------------------------
# gate_sim_batch.sh  Netlist simulations of one build, one row each
# ------------------------------------------------------------------

# Arguments: file list, top module, seed, rows file, output folder and
# the number of simulations run side by side. The build is compiled
# once, and each row of plusargs runs as its own simulation, with its
# output in rows/N/stdout and its exit status in records.txt.
#
# Flops and latches start from a known state drawn from the seed, as in
# a powered chip, where a four-state start would leave a flop whose clock
# a fault stops unknown for the whole run. Each simulation keeps one
# worker thread, so that the jobs given are the threads used. A row may
# take six hours before it is stopped, since one that runs every pattern
# of a fault check on a loaded machine outlasts the simulator's own
# default.
set -eu

RAYON_NUM_THREADS=1
export RAYON_NUM_THREADS

files=$1
top=$2
seed=$3
rows=$4
out=$5
jobs=$6

exec ${POPPY:-poppy} batch -f "$files" --top "$top" --seed "$seed" -initreg "random:$seed" -nospecify --timescale 1ns/1ps \
    --plain --lanes "$rows" --out "$out" -j "$jobs" --timeout 21600
