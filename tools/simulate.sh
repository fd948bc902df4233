#!/bin/bash
# ----------------------------------------------------------------------
# simulate.sh  Four-state simulation of one testbench with poppy
# ----------------------------------------------------------------------
# Usage: tools/simulate.sh FILE_LIST TOP LOG
# The testbench prints its own PASS and FAIL lines. The exit status is
# poppy's, which is 1 on $error or a failed assertion.

set -o pipefail

file_list=$1
top=$2
log=$3
threads=${THREADS:-2}

poppy sim -f "$file_list" --top "$top" --seed 1 \
    --threads "$threads" --build-threads "$threads" \
    --timescale 1ps/1ps > "$log" 2>&1
