# Chaves-SFE, functional mode
source [file join [file dirname [info script]] sfe_clocks_func.tcl]
source [file join [file dirname [info script]] sfe_io.tcl]

# Derates, 5% on-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05
