# Gate-level simulation

# Four-state and zero delay, with the kit's cell models
GATESIM = poppy sim -nospecify --timescale 1ns/1ps
GATESIM_SEED ?= 1

# Threads of one run, simulation and build alike
GATESIM_THREADS = --threads $(THREADS) --build-threads $(THREADS)

# Set a parameter of the top module, as in $(GATESIM_PARAMETER) NAME=VALUE
GATESIM_PARAMETER = -G
