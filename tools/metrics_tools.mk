# Tool command lines for the measurement targets

# Four-state scan shift run of a netlist, to which the script adds the file list
SCAN_SIM = poppy sim --threads 4 --build-threads 4 -nospecify --timescale 1ns/1ps --top scan_shift_tb -f
