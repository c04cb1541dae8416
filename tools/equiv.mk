# Equivalence of the placed netlist with the RTL

EQUIV_SCRIPT := $(TOOLS_DIR)/equiv.sh
EQUIV_THREADS ?= 8
EQUIV_BUDGET_S ?= 480
EQUIV_DIR = $(FLOW_OUT)/equiv

# Function views only: the slow corner of every threshold voltage and the two SRAMs
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
             $(ASAP7_LIB_DIR)/fakeram7_256x256.lib $(ASAP7_LIB_DIR)/fakeram7_64x256.lib

PLACED_NETLIST = $(FLOW_OUT)/3_3_place_gp.v
SCANLESS_NETLIST = $(FLOW_OUT)/3_3_place_gp_scanless.v
EQUIV_NETLIST ?= $(SCANLESS_NETLIST)

.PHONY: equiv

$(PLACED_NETLIST): $(FLOW_OUT)/3_3_place_gp.def $(USEQ_ROOT)/flow/scripts/write_netlist.tcl
	ODB_FILE=$(FLOW_OUT)/3_3_place_gp.odb NETLIST_FILE=$@ SCANLESS_NETLIST_FILE=$(SCANLESS_NETLIST) \
	    $(PNR_EXE) -no_init -exit $(USEQ_ROOT)/flow/scripts/write_netlist.tcl > $(FLOW_OUT)/write_netlist.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/write_netlist.log; exit 1; }

$(SCANLESS_NETLIST): $(PLACED_NETLIST)

# The synthesis run writes the words file and the stages beside its netlist.
EQUIV_WORDS = $(basename $(SYNTH_OUT)).words.v
EQUIV_STAGES = $(basename $(SYNTH_OUT)).stages

equiv: $(EQUIV_NETLIST) $(SYNTH_OUT)
	$(call timed,SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) EQUIV_LIBS='$(EQUIV_LIBS)' \
	    EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	    $(EQUIV_SCRIPT) $(EQUIV_DIR) $(EQUIV_NETLIST) $(EQUIV_WORDS) $(EQUIV_STAGES) $(RTL_FILES),equiv)
