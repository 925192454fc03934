#!/bin/sh
# Four-state simulation of a file list: simulate.sh FILE_LIST TOP
# Files without a timescale take the testbenches' 1ns/1ps.
exec poppy sim -f "$1" --top "$2" --timescale 1ns/1ps --threads "${SIMULATION_THREADS:-4}"
