#!/bin/sh
# Four-state simulation of a file list: simulate.sh [--netlist] FILE_LIST TOP
# Files without a timescale take the testbenches' 1ns/1ps. With --netlist the kit's cell models run
# without their specify blocks.
timing=
if [ "$1" = --netlist ]; then
  timing=-nospecify
  shift
fi
exec poppy sim -f "$1" --top "$2" --timescale 1ns/1ps --threads "${SIMULATION_THREADS:-4}" $timing
