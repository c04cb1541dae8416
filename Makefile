# useq: microcode sequencer, ASAP7

.DEFAULT_GOAL := help

include flow/Makefile.inc

.PHONY: help
help:
	@echo "targets: synth floorplan place flow-check floorplan-check"
