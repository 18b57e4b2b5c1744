#!/bin/sh
# Four-state simulation of a file list
#   tools/simulate.sh FILE_LIST TOP SEED [PLUSARGS...]
# Registers and memories start unknown. Cell timing is ignored, so that
# netlists run with zero delay. SIM_ASSERTIONS=off drops the design's
# assertions, which fire on unknown values before a reset has acted.
set -e
list=$1
top=$2
seed=$3
shift 3
assertions=""
[ "${SIM_ASSERTIONS:-on}" = "off" ] && assertions="--no-assert"
exec poppy sim -f "$list" --top "$top" --seed "$seed" --timescale 1ns/1ps -nospecify \
  --threads 1 --build-threads "${SIM_THREADS:-2}" $assertions "$@"
