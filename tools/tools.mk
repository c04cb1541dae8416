# Tools of the useq flow and their options

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
DRAW_EXE ?= $(shell command -v openroad)

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis
SYNTH_THREADS ?= 8
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_ENV = ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) ASAP7_MACRO_LIB_DIR=$(ASAP7_LIB_DIR) \
            SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE)

# Place and route
PNR_THREADS ?= 8
PNR_HOOKS_DIR := $(TOOLS_DIR)/hooks
PNR_SETTINGS_HOOK := $(PNR_HOOKS_DIR)/pnr_settings.tcl

# Simulation
FOUR_STATE_CMD = $(TOOLS_DIR)/four_state.sh
SIM_RUN ?= $(SIM_EXE) sim --threads 1 --build-threads 4 --timescale 1ns/1ps --top
