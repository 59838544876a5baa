# Chaves-SFE, scan capture mode

# Scan clock on the core clock pad
create_clock -name scan_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Capture
# One capture pulse of scan_clk, with every domain on the core clock pad and each reset straight from rst_n. scan_en is
# left free here, so that its paths to every scan flop and clock gate are timed with the tester's input delay below.
set_case_analysis 1 [get_ports test_mode]

# Unused functional clock pads
# ref_clk and spi_sck are deselected by the test clock muxes, so they are held low by the tester in both scan modes.
set_case_analysis 0 [get_ports ref_clk]
set_case_analysis 0 [get_ports spi_sck]

source [file join [file dirname [info script]] sfe_scan_io.tcl]

# Scan enable, changed by the tester with the other inputs
set_input_delay -clock scan_clk -max 10.0 [get_ports scan_en]
set_input_delay -clock scan_clk -min 10.0 [get_ports scan_en]

# Derates, 5% on-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05
