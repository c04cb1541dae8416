# Place-and-route settings of laypnr, kept in the database for every later step

# Gates between reset ports and registers stay, and no register is copied, so that equivalence
# checking can pair the registers of the layout with those of the RTL.
set_opt_config -keep_reset_gates 1 -copy_registers off

# Every switching port keeps a buffer of its own, which sign-off's electrical check asks for.
set_opt_config -keep_port_buffers 1
