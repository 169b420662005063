# SIMULATION
# The project's own checks call the simulator with a command file of sources
# and libraries, a top and plusargs. Cell models run without their specify
# blocks, so the netlists simulate with zero delay from an unknown state.
SIM = poppy

SIM_RUN = $(PIN_CPUS) $(SIM) sim --threads $(THREADS) -nospecify --timescale 1ns/1ps
SIM_TOP = --top
SIM_VCD = -vcd
SIM_NO_ASSERT = --no-assert

export SIM_RUN SIM_TOP SIM_VCD SIM_NO_ASSERT
