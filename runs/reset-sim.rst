Four-state reset simulation
===========================

``make reset-sim`` elaborates the RTL with Yosys (``read_slang``, ``proc``, ``bwmuxmap``) and simulates it in
Icarus with the kit's cell and SRAM models. Icarus does not read the RTL's packed arrays of structs directly, which
is why Yosys elaborates first. rst_n is held low for 200 ns with both clocks running, and every output is checked at
each core_clk edge from 1 us to 3.2 us.

On the design::

    RESET SIM PASS: 264 cycles, every output known

On a copy whose ``spi_miso`` flop lost its reset (the bad input that the check must catch)::

    UNKNOWN at 1079000: txd=00000000 tx_en=0000 spi_miso=x scan_out=0000
    RESET SIM FAIL: 264 cycles with an unknown output

A copy without the reset of ``tx_en``, and one without the reset of the TX state, both passed, because the MAC
drives known values one ref_clk edge after reset even then. The check judges the outputs after reset, not every
flop.
