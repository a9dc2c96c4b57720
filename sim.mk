# RTL simulation of the testbench with Verilator

SIM_DIR ?= build/sim
SIM_TOP ?= mctf_tb
SIM_TB ?= tb/$(SIM_TOP).sv
# Verilator warnings stay fatal because some flag real races (INITIALDLY turns
# the NBAs of a task with timing controls into blocking assignments). Only the
# static-lifetime note and the variable clock delays of the testbench are waived.
SIM_FLAGS ?= -Wno-IMPLICITSTATIC -Wno-ZERODLY
THREADS ?= 4
ARGS ?=

SIM_RTL := $(shell cat rtl/files.f)
SIM_MODELS := $(wildcard tb/models/*.sv)
SIM_REFERENCE := $(wildcard model/*.sv)
SIM_SOURCES := $(SIM_RTL) $(SIM_MODELS) $(SIM_REFERENCE) $(SIM_TB)

# The kit ships Verilog models of its RVT cells only, so the two LVT cells
# instantiated in the RTL (ICGx1 and DFFASRHQNx1) come from tb/models as well.
$(SIM_DIR)/V$(SIM_TOP): rtl/files.f $(SIM_SOURCES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps \
	  --top-module $(SIM_TOP) -Itb -Imodel -Mdir $(SIM_DIR) -o V$(SIM_TOP) \
	  $(SIM_FLAGS) $(SIM_SOURCES)

.PHONY: sim
sim: $(SIM_DIR)/V$(SIM_TOP)
	$(SIM_DIR)/V$(SIM_TOP) $(ARGS)
