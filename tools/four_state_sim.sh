#!/bin/sh
# four-state simulation with the kit's cell models and without their timing:
# four_state_sim.sh TOP SEED FILE...
top=$1
seed=$2
shift 2
exec poppy sim --threads 4 --build-threads 4 -DFUNCTIONAL -nospecify --timescale 1ns/1ps --seed "$seed" --top "$top" "$@"
