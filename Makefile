# useq: microcode sequencer, ASAP7

.DEFAULT_GOAL := help

include flow/Makefile.inc
include tools/equiv.mk
include mk/ci.mk

SIGNOFF_CONFIG = signoff/useq.toml
SIGNOFF_THREADS ?= 7
SIGNOFF_FLAGS ?=

.PHONY: help signoff picture
help:
	@echo "targets: synth floorplan place detail-place cts global-route route final gds views"
	@echo "         flow-check floorplan-check port-check views-check project-checks picture signoff equiv ci tb tb-four-state"
	@echo "         eco eco-views eco-views-check eco-equiv eco-equiv-netlist eco-vt-check hold-gap"

# Layout picture for the README, at 0.7 um a pixel to stay small
picture: doc/useq_layout.png

doc/useq_layout.png: $(FLOW_OUT)/6_final.def $(USEQ_ROOT)/flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.7 \
	    $(DRAW_EXE) -no_init -exit $(USEQ_ROOT)/flow/scripts/picture.tcl > $(FLOW_OUT)/final_picture.log 2>&1

# Sign-off: the base flow to GDS and its views, the ECO rounds on it and their views, the
# sign-off command on both side by side, then the project's own checks. Every part runs, and the
# target fails if any failed. SIGNOFF_FLAGS=--release asks for the release bars.
signoff:
	$(MAKE) gds views
	$(MAKE) eco eco-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/signoff-base.log 2>&1 & base=$$!; \
	signoff run signoff/useq_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/signoff-eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	tail -n 1 build/signoff-base.log build/signoff-eco.log; \
	$(MAKE) -k project-checks eco-equiv eco-vt-check eco-views-check || status=1; \
	exit $$status

include tb/Makefile.inc
include mk/eco.mk
