# Chaves-SFE, memory BIST mode
source [file join [file dirname [info script]] sfe_clocks_func.tcl]

# BIST ports selected
# In this mode every SRAM takes its BIST port, so the controller's paths into the macros are the ones that count.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "name == A_BIST_EN"]

source [file join [file dirname [info script]] sfe_io.tcl]

# Derates, 5% on-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05
