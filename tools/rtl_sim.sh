#!/bin/sh
# rtl simulation with the kit's models on a given number of threads:
# rtl_sim.sh THREADS TOP FILE... [+PLUSARG...]
threads=$1
top=$2
shift 2
exec poppy sim --threads "$threads" --build-threads "$threads" -DFUNCTIONAL --timescale 1ns/1ps --top "$top" "$@"
