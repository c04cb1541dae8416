# Hook after the first (IO-free) placement step: the port registers go beside their pins, then
# the first global placement and the scan chains by location.

source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
