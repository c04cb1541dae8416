# Sign-off of the 900 MHz base
include = "signoff/useq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/useq/synth.v"
def = "build/useq/6_final.def"
gds = "build/useq/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/useq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/useq_shift.sdc"]

# SRAM models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout after the first global placement"

# Ports that the function leaves constant or unread
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "SLVERR is the only error response, so BRESP and RRESP are OKAY or SLVERR and their low bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is a whole 32-bit word, so the byte offset within the word is not decoded"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "core_rst_n asserts asynchronously and is released through the two-flop reset synchronizer of core_clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset.first_stage", "u_axi_reset.second_stage"]
modes = ["func"]
reason = "axi_rst_n asserts asynchronously and is released through the two-flop reset synchronizer of axi_clk"

[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
to = ["u_axi_reset_in_core.first_stage"]
modes = ["func"]
gated_by = ["scan_mode"]
reason = "the synchronized AXI reset enters the core domain through the two-stage synchronizer u_axi_reset_in_core, behind the scan-mode bypass of its reset synchronizer"

# The raw AXI reset reaches the AXI-domain registers only through the scan-mode bypass of its
# reset synchronizer, which functional mode holds off. Synthesis merged the bypass multiplexer
# into consensus gates (OA222) whose redundant term keeps a structural path from the reset pin.
# The core reset's bypass passes the core reset order, and no such path is left from core_rst_n.
[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
modes = ["func"]
reason = "functional mode holds scan_mode at 0, so the AXI domain's synchronous resets come from its synchronizer alone, and the remaining paths through the merged bypass multiplexers carry no reset in that mode"

# Power on the workload's traffic, after the loading of the stores
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# The project's own checks, each planted with the bad input that it exists to refuse
[[fault]]
name = "fast_view_with_slow_delays"
build = "cp build/useq/views/useq_slow.lib build/useq/views/useq_fast.lib"
command = "python3 scripts/check_views.py build/useq/views/useq_slow.lib build/useq/views/useq_typical.lib build/useq/views/useq_fast.lib"
says = "out of the order slow > typical > fast"
needs = ["build/useq/views/useq_slow.lib", "build/useq/views/useq_typical.lib", "build/useq/views/useq_fast.lib"]

[[fault]]
name = "abstract_blocks_reserved_tracks"
build = "python3 tests/cases/whole_block_m7.py build/useq/views/useq.lef build/useq/views/blocked.lef && mv build/useq/views/blocked.lef build/useq/views/useq.lef"
command = "python3 scripts/check_abstract.py build/useq/views/useq.lef build/useq/6_final_blockages.def ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef"
says = "reserved M7 tracks blocked by"
needs = ["build/useq/views/useq.lef", "build/useq/6_final_blockages.def"]

[[fault]]
name = "slvt_everywhere"
build = "python3 tests/cases/slvt_swap.py build/useq/6_final.def build/useq/swapped.def && mv build/useq/swapped.def build/useq/6_final.def"
command = "python3 scripts/vt_share.py build/useq/6_final.def"
says = "SLVT share 100.00% is over 35.0%"
needs = ["build/useq/6_final.def"]

[[fault]]
name = "cut_scan_chain"
build = "python3 tests/cases/cut_scan_chain.py build/useq/6_final.v build/useq/cut.v && mv build/useq/cut.v build/useq/6_final.v"
command = "scripts/scan_shift.sh build/useq/6_final.v build/useq/checks/scan_shift"
says = "FAIL: scan shift"
needs = ["build/useq/6_final.v"]

[[fault]]
name = "south_bank_upright"
build = "python3 tests/cases/flip_macro.py build/useq/3_3_place_gp.def build/useq/flipped.def && mv build/useq/flipped.def build/useq/3_3_place_gp.def"
command = "PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 DEF_FILE=build/useq/3_3_place_gp.def FLOW_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl"
says = "FAIL: u_store.g_bank"
needs = ["build/useq/3_3_place_gp.def"]

[[fault]]
name = "m7_power_pad_on_reserved_track"
build = "python3 tests/cases/m7_power_pad.py build/useq/3_3_place_gp.def build/useq/padded.def && mv build/useq/padded.def build/useq/3_3_place_gp.def"
command = "PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 DEF_FILE=build/useq/3_3_place_gp.def FLOW_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl"
says = "FAIL: no power shape on or beside a reserved M7 track"
needs = ["build/useq/3_3_place_gp.def"]

[[fault]]
name = "port_register_far_from_pin"
build = "python3 tests/cases/far_port_register.py build/useq/6_final.def build/useq/moved.def && mv build/useq/moved.def build/useq/6_final.def"
command = "mkdir -p build/useq/checks && PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 DEF_FILE=build/useq/6_final.def OUT=build/useq/checks/port_registers.txt openroad -no_init -exit flow/scripts/check_port_registers.tcl"
says = "port registers lie more than the allowed distance from their pins"
needs = ["build/useq/6_final.def"]

[[fault]]
name = "unreset_register_behind_dec_ready"
patch = "tests/cases/stuck_ready.patch"
command = "tools/four_state.sh build/useq/checks/four_state"
says = "unknown control output"
