# Flow only: more hold margin on the SRAM inputs
# The SRAM clock branches are long wires, and sign-off's extraction makes them up to 10 ps slower
# at the fast corner than the flow's does. On bank 4 that left 1.2 ps of hold at sign-off where
# the flow read 11.3 ps, so the flow repairs the macro inputs against 8 + 10 ps of uncertainty.
set_clock_uncertainty -hold 18 [get_pins *u_macro/clk]
