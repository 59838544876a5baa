# Chaves-SFE, scan shift mode

# Scan clock on the core clock pad
create_clock -name scan_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Shift
# The test clock muxes pass the core clock pad to every domain and each reset comes straight from rst_n.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Unused functional clock pads
# ref_clk and spi_sck are deselected by the test clock muxes, so they are held low by the tester in both scan modes.
set_case_analysis 0 [get_ports ref_clk]
set_case_analysis 0 [get_ports spi_sck]

source [file join [file dirname [info script]] sfe_scan_io.tcl]

# Derates, 5% on-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05
