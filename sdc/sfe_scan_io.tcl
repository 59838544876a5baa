# Port loads, drivers and budgets of the scan modes

# Board loads and drivers
set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Tester timing
# Every input changes a fifth of the period after the scan_clk edge at the pin, and every output is strobed a fifth of
# the period before the next edge. Inputs that changed with the edge would race hold at the input flops and the reset
# synchronizers, behind about 3.5 ns of clock tree.
set scan_inputs [get_ports {rmii*_rxd* rmii*_crs_dv rmii*_rx_er spi_cs_n spi_mosi rst_n scan_in*}]
set_input_delay -clock scan_clk -max 10.0 $scan_inputs
set_input_delay -clock scan_clk -min 10.0 $scan_inputs
set_output_delay -clock scan_clk -max 10.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0 [all_outputs]
