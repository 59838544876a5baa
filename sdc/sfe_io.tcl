# Port loads, drivers and budgets of the functional modes

# Board loads and drivers
set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# RMII, against ref_clk at the pins
# Inputs arrive 2 to 10 ns after ref_clk, outputs must be valid 2 to 12 ns after it, so the output delay is 20 - 12 = 8 ns
# for setup and -2 ns for hold.
set rmii_inputs [get_ports {rmii*_rxd* rmii*_crs_dv rmii*_rx_er}]
set rmii_outputs [get_ports {rmii*_txd* rmii*_tx_en}]
set_input_delay -clock ref_clk -max 10.0 $rmii_inputs
set_input_delay -clock ref_clk -min 2.0 $rmii_inputs
set_output_delay -clock ref_clk -max 8.0 $rmii_outputs
set_output_delay -clock ref_clk -min -2.0 $rmii_outputs

# SPI, against spi_sck at the pins
# The master takes 40% of the period on each side. It changes spi_mosi and spi_cs_n at most 40 ns after the falling
# edge, and the chip samples them on the next rising edge, 10 ns later. spi_miso is launched on the falling edge and
# captured by the master on the next rising edge.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -clock_fall -max 40.0 $spi_inputs
set_input_delay -clock spi_sck -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Scan ports, idle in the functional modes
# scan_in only reaches scan inputs and scan_out only carries the last flop of a chain, which may sit in any clock domain.
# They are timed for real in the shift mode, so here they keep a zero outside budget against core_clk.
set_input_delay -clock core_clk -max 0.0 [get_ports {scan_in*}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in*}]
set_output_delay -clock core_clk -max 0.0 [get_ports {scan_out*}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out*}]
