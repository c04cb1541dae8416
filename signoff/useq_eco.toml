# Sign-off of the 937.5 MHz timing ECO on the routed base
include = "signoff/useq.limits.toml"
design = "designs/useq_eco.json"
patience = 3

# The start is the routed base, and the layout is the last ECO round that make eco wrote.
[vars]
start_def = "build/useq/6_final.def"
layout = "build/eco/useq_eco"

[files]
synth = "build/useq/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# The functional SDC derives the clocks and port budgets from the core period.
[[mode]]
name = "func"
sdc = ["constraints/useq_func.sdc"]
vars = { core_period = "1066.7" }

[[mode]]
name = "shift"
sdc = ["constraints/useq_shift.sdc"]

# Frozen base
# The ECO may resize, swap threshold voltages, add buffers and move cells. Ports, pins, outline,
# logic and the clock tree stay as routed in the base.
[frozen]
start = "$start_def"
keep = ["ports", "pins", "outline", "logic", "clock_tree"]

# Instances touched, at most 3% of those placed
[[goal]]
figure = "eco_touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 3.0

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

# The ECO's own checks, each planted with the bad input that it exists to refuse
[[fault]]
name = "eco_gate_changed"
build = "python3 tests/cases/and_to_or.py build/eco/round1/useq_eco.v build/eco/changed.v && mv build/eco/changed.v build/eco/round1/useq_eco.v"
command = "make eco-equiv-netlist"
says = "FAIL: ECO equivalence"
needs = ["build/eco/frozen.v", "build/eco/round1/useq_eco.v"]

[[fault]]
name = "eco_slvt_everywhere"
build = "python3 tests/cases/slvt_swap.py build/eco/useq_eco.def build/eco/swapped.def && mv build/eco/swapped.def build/eco/useq_eco.def"
command = "python3 scripts/vt_share.py build/eco/useq_eco.def"
says = "SLVT share 100.00% is over 35.0%"
needs = ["build/eco/useq_eco.def"]

[[fault]]
name = "eco_fast_view_with_slow_delays"
build = "cp build/eco/views/useq_slow.lib build/eco/views/useq_fast.lib"
command = "python3 scripts/check_views.py build/eco/views/useq_slow.lib build/eco/views/useq_typical.lib build/eco/views/useq_fast.lib"
says = "out of the order slow > typical > fast"
needs = ["build/eco/views/useq_slow.lib", "build/eco/views/useq_typical.lib", "build/eco/views/useq_fast.lib"]
