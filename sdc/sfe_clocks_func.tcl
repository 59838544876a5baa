# Functional clocks, shared by the func and mbist modes

# Clocks
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name ref_clk -period 20.0 [get_ports ref_clk]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks ref_clk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test mode off
# The test clock muxes and reset bypasses select their functional inputs, and scan shift is off.
set_case_analysis 0 [get_ports test_mode]

# Scan shift off, in sign-off only
# The flow leaves scan_en free, so that the shift paths between scan flops get their hold repair in the same session.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_input_delay -clock core_clk -max 0.0 [get_ports scan_en]
  set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]

  # scan_en is 0 in func and 1 in shift, and switches only in capture, 10 ns after a scan_clk edge, which the capture
  # constraints time. Its hold against core_clk in this mode is not a real check, and on rc-5's timing-driven
  # placement 16,704 scan enable pins missed it, each repaired at a full timing update, so the hold repair after the
  # clock tree never ended a pass.
  set_false_path -hold -from [get_ports scan_en]
}

# Crossings between the three functional clocks
# The clocks are mutually asynchronous. Gray pointers, synchronizer inputs and the SPI held data keep a bound of one core_clk
# period so that a pointer change lands within one sampling edge, and hold is not checked across them.
foreach launch {core_clk ref_clk spi_sck} {
  foreach capture {core_clk ref_clk spi_sck} {
    if {$launch eq $capture} {
      continue
    }
    # Asynchronous crossing, bounded to one core_clk period
    set_max_delay 8.333 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # Asynchronous crossing, no common edge for a hold check
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# Asynchronous reset input
# rst_n clears the ref_clk side of each port at once and releases it through a reset synchronizer. The core_clk domain
# takes it through the two flops of its reset synchronizers in both directions, so the core_clk resets assert and
# release at a core_clk edge and no flop in front of an SRAM input register changes between edges. rst_n also clears
# the SPI flops directly while spi_cs_n is high. It keeps a bound of one core_clk period and no hold check.
# rst_n has no clock of its own. The input delay of 0 against core_clk gives that bound a clocked start, because the
# first flop of the core_clk reset synchronizer takes rst_n on its data pin and would otherwise be unconstrained.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay 8.333 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
