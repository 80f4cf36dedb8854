source [file join [file dirname [info script]] settings.tcl]

# The functional constraints hold scan_en low unless this is set. The flow leaves it free,
# so that repair also sees the scan shift paths.
set ::scan_enable_free 1

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB_FILES)
read_liberty -corner fast $::env(FAST_LIB_FILES)
