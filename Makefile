# useq: microcode sequencer, ASAP7

.DEFAULT_GOAL := help

include flow/Makefile.inc
include tools/equiv.mk
include mk/ci.mk

.PHONY: help
help:
	@echo "targets: synth floorplan place flow-check floorplan-check equiv ci"
