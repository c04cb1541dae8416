# useq on ASAP7, OpenROAD-flow-scripts settings by stage

USEQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(USEQ_ROOT)/tools/tools.mk

export DESIGN_NAME = useq
export DESIGN_NICKNAME = useq
export PLATFORM = asap7
export OPENROAD_EXE = $(PNR_EXE)
export NUM_CORES = $(PNR_THREADS)

FAKERAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
FAKERAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Netlist and libraries
export SYNTH_NETLIST_FILES = $(SYNTH_OUT)
export SDC_FILE = $(FLOW_SDC)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIBS)
export ADDITIONAL_LEFS = $(FAKERAM_LEFS)
export ADDITIONAL_LIBS = $(FAKERAM_LIBS)

# Floorplan
export PRE_FLOORPLAN_TCL = $(USEQ_ROOT)/flow/scripts/floorplan_size.tcl
export FOOTPRINT_TCL = $(USEQ_ROOT)/flow/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(USEQ_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(USEQ_ROOT)/flow/scripts/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(USEQ_ROOT)/flow/scripts/pdn.tcl
export POST_PDN_TCL = $(USEQ_ROOT)/flow/scripts/m7_reserve.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PNR_SETTINGS_HOOK)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(USEQ_ROOT)/flow/scripts/first_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(USEQ_ROOT)/flow/scripts/port_registers_release.tcl
export POST_DETAIL_PLACE_TCL = $(USEQ_ROOT)/flow/scripts/port_registers_hold.tcl
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The placer swells cells where its routes crowd, until demand meets this share of the derated
# capacity. At the default of 1.0 it ended with the top 5% of gcells at 1.08 horizontally and
# global routing exceeded the derated capacity by 518 to 595 tracks over three placements;
# at 0.9, by 217 to 243 (runs/2026-12-22-placement-routability.rst).
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

# Clock tree
export PRE_CTS_TCL = $(USEQ_ROOT)/flow/scripts/sram_clock_detach.tcl
export POST_CTS_TCL = $(USEQ_ROOT)/flow/scripts/sram_clock_attach.tcl
export USEQ_FLOW_SDC = $(FLOW_SDC)
export SKIP_CTS_REPAIR_TIMING = 1
# Sign-off reads hold about 4 ps below the flow's figure, and flat timing one level up takes
# another 4 to 6 ps from a block's hold. 15 ps here leaves about 10 ps at sign-off.
export HOLD_SLACK_MARGIN = 15
# The tree builder spends skew on setup unless it is bounded. 25 ps keeps the port registers
# within the 30 ps that the port budgets allow around the mean arrival.
export CTS_ARGS = -max_skew 25

# Routing
# The SRAM clock branches are trimmed on the extracted routes, which the tree stage can only
# estimate.
export POST_DETAIL_ROUTE_TCL = $(USEQ_ROOT)/flow/scripts/sram_clock_trim.tcl

# Reports
export PRE_FINAL_REPORT_TCL = $(USEQ_ROOT)/flow/scripts/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(USEQ_ROOT)/flow/scripts/final_timing.tcl
export USEQ_FUNC_SDC = $(USEQ_ROOT)/constraints/useq_func.sdc
export USEQ_SIGNOFF_PERIOD = 1111.1
export USEQ_REPAIR_PERIOD = $(REPAIR_PERIOD_PS)
