# Timing ECO to 937.5 MHz on the routed base, round by round into $(ECO_OUT)

ECO_OUT ?= $(USEQ_ROOT)/build/eco
ECO_START ?= $(FLOW_OUT)/6_final.odb
ECO_ROUNDS ?= 1
ECO_PERIOD_PS ?= 1066.7
ECO_TOUCH_LIMIT_PCT ?= 3
ECO_SLVT_MAX_PCT ?= 35
ECO_SETUP_MARGIN_PS ?= 0
ECO_HOLD_MARGIN_PS ?= 0
ECO_THREADS ?= $(PNR_THREADS)
ECO_SCRIPT = $(USEQ_ROOT)/eco/eco_round.tcl
ECO_FILL_CELLS = $(foreach vt,L R SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))

# Sign-off's extraction of the start, for round 1 only; later rounds extract their own start.
ECO_SPEF ?=

ECO_ROUND_LIST = $(shell seq 1 $(ECO_ROUNDS))
ECO_LAST = $(ECO_OUT)/round$(ECO_ROUNDS)

.PHONY: eco eco-equiv eco-equiv-netlist eco-vt-check eco-views eco-views-check

# Runs one step and notes its wall time in $(ECO_OUT)/runtime.txt
define eco_timed
	@mkdir -p $(ECO_OUT)
	@start=$$(date +%s); $(1); status=$$?; \
	echo "$(2) $$(($$(date +%s) - start)) s" >> $(ECO_OUT)/runtime.txt; exit $$status
endef

# One round: the database of the round before, or the base, in; database, DEF and netlist out
define eco_round
$(ECO_OUT)/round$(1)/useq_eco.odb: $(2) $(ECO_SCRIPT)
	@mkdir -p $(ECO_OUT)/round$(1)
	$$(call eco_timed,ECO_ROUND=$(1) ECO_START_ODB=$(2) ECO_OUT_DIR=$(ECO_OUT)/round$(1) \
	    ECO_SPEF=$(if $(filter 1,$(1)),$(ECO_SPEF)) ECO_PERIOD=$(ECO_PERIOD_PS) \
	    ECO_EARLIER="$(foreach earlier,$(shell seq 1 $(shell expr $(1) - 1)),$(ECO_OUT)/round$(earlier)/touched.txt)" \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_PS) \
	    ECO_TOUCH_LIMIT_PCT=$(ECO_TOUCH_LIMIT_PCT) ECO_SLVT_MAX_PCT=$(ECO_SLVT_MAX_PCT) ECO_THREADS=$(ECO_THREADS) \
	    ECO_DONT_USE='$(PNR_DONT_USE)' ECO_FILL_CELLS='$(ECO_FILL_CELLS)' \
	    SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" FUNC_SDC=$(FUNC_SDC) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(PNR_EXE) -no_init -exit $(ECO_SCRIPT) > $(ECO_OUT)/round$(1)/round.log 2>&1 \
	    || { tail -30 $(ECO_OUT)/round$(1)/round.log; exit 1; },eco_round$(1))
	@cat $(ECO_OUT)/round$(1)/round.txt
endef

$(eval $(call eco_round,1,$(ECO_START)))
$(foreach round,$(filter-out 1,$(ECO_ROUND_LIST)),\
    $(eval $(call eco_round,$(round),$(ECO_OUT)/round$(shell expr $(round) - 1)/useq_eco.odb)))

# The base's database comes from the flow; another start is taken as it is.
ifeq ($(ECO_START),$(FLOW_OUT)/6_final.odb)
$(ECO_START): $(FLOW_OUT)/6_final.def
endif

# GDS of the last round, merged by the flow's own step in a variant of its work area
ECO_VARIANT_RESULTS = $(FLOW_WORK)/results/asap7/useq/eco

$(ECO_OUT)/useq_eco.gds: $(ECO_LAST)/useq_eco.odb
	@mkdir -p $(ECO_VARIANT_RESULTS) $(FLOW_WORK)/logs/asap7/useq/eco
	cp $(ECO_LAST)/useq_eco.def $(ECO_VARIANT_RESULTS)/6_final.def
	$(call eco_timed,$(ORFS) FLOW_VARIANT=eco do-gds > $(ECO_OUT)/gds.log 2>&1 || { tail -20 $(ECO_OUT)/gds.log; exit 1; },eco_gds)
	cp $(ECO_LAST)/useq_eco.odb $(ECO_LAST)/useq_eco.def $(ECO_LAST)/useq_eco.v $(ECO_OUT)/
	cp $(ECO_VARIANT_RESULTS)/6_final.gds $@

# The frozen netlist of the start is part of the stage, so that it stands before sign-off, whose
# planted fault in the ECO proves a netlist against it.
eco: $(ECO_OUT)/useq_eco.gds $(ECO_OUT)/frozen.v

# Equivalence of each round's netlist with the frozen netlist of the start, on the slow views
ECO_EQUIV_SCRIPT = $(TOOLS_DIR)/eco_equiv.sh
ECO_EQUIV_THREADS ?= $(ECO_THREADS)
ECO_EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
                 $(ASAP7_LIB_DIR)/fakeram7_256x256.lib $(ASAP7_LIB_DIR)/fakeram7_64x256.lib

$(ECO_OUT)/frozen.v: $(ECO_START) $(USEQ_ROOT)/flow/scripts/write_netlist.tcl
	@mkdir -p $(ECO_OUT)
	ODB_FILE=$(ECO_START) NETLIST_FILE=$@ SCANLESS_NETLIST_FILE=$(ECO_OUT)/frozen_scanless.v \
	    $(PNR_EXE) -no_init -exit $(USEQ_ROOT)/flow/scripts/write_netlist.tcl > $(ECO_OUT)/frozen_netlist.log 2>&1

eco-equiv: $(ECO_OUT)/frozen.v $(ECO_OUT)/useq_eco.gds
	@for round in $(ECO_ROUND_LIST); do \
	    echo "round $$round:"; \
	    EQUIV_EXE=$(EQUIV_EXE) EQUIV_LIBS='$(ECO_EQUIV_LIBS)' EQUIV_THREADS=$(ECO_EQUIV_THREADS) \
	        $(ECO_EQUIV_SCRIPT) $(ECO_OUT)/round$$round/equiv $(ECO_OUT)/frozen.v \
	        $(ECO_OUT)/round$$round/useq_eco.v || exit 1; \
	done

# The same proof for one ECO netlist as it stands (ECO_NETLIST), against the frozen netlist as it
# stands, remaking neither: for a copy of the project with a planted fault.
ECO_NETLIST ?= $(ECO_OUT)/round1/useq_eco.v

eco-equiv-netlist:
	EQUIV_EXE=$(EQUIV_EXE) EQUIV_LIBS='$(ECO_EQUIV_LIBS)' EQUIV_THREADS=$(ECO_EQUIV_THREADS) \
	    $(ECO_EQUIV_SCRIPT) $(ECO_OUT)/netlist_equiv $(ECO_OUT)/frozen.v $(ECO_NETLIST)

eco-vt-check: $(ECO_OUT)/useq_eco.gds
	python3 $(USEQ_ROOT)/scripts/vt_share.py $(ECO_OUT)/useq_eco.def

# Hand-off views of the ECO database, as the base's, into a folder of their own
ECO_VIEWS = $(ECO_OUT)/views
ECO_VIEWS_WORK = $(ECO_OUT)/views_work

# The modes' SDC: the functional one at the ECO period, rewritten only when its content changes
$(ECO_VIEWS_WORK)/useq_func.sdc: FORCE
	@mkdir -p $(ECO_VIEWS_WORK)
	@{ echo "set ::core_period $(ECO_PERIOD_PS)"; cat $(FUNC_SDC); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_VIEWS_WORK)/useq_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(ECO_VIEWS_WORK)
	cp $< $@

$(ECO_VIEWS)/useq.lef: $(ECO_OUT)/useq_eco.gds $(VIEW_SCRIPTS) \
                       $(ECO_VIEWS_WORK)/useq_func.sdc $(ECO_VIEWS_WORK)/useq_shift.sdc
	$(call view_set,$(ECO_OUT)/useq_eco.odb,$(ECO_OUT)/useq_eco.gds,$(ECO_OUT)/useq_eco.v,$(ECO_VIEWS_WORK),$(ECO_VIEWS),$(ECO_VIEWS_WORK),eco_timed)

eco-views: $(ECO_VIEWS)/useq.lef

# The ECO round writes its DEF with the routing obstructions, so the reserved tracks come from it.
eco-views-check: $(ECO_VIEWS)/useq.lef
	python3 $(USEQ_ROOT)/scripts/check_views.py $(ECO_VIEWS)/useq_slow.lib $(ECO_VIEWS)/useq_typical.lib $(ECO_VIEWS)/useq_fast.lib
	python3 $(USEQ_ROOT)/scripts/check_abstract.py $(ECO_VIEWS)/useq.lef $(ECO_OUT)/useq_eco.def $(ASAP7_TECH_LEF)
