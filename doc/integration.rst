Chaves-SFE integration notes
============================

Chaves-SFE is delivered as one flat chip level, ``sfe_chip``, with its pad ring, seal ring and fill. These notes
are for the board and for whoever places the die in a package. The pins, registers and frame handling are in the
Chaves-SFE interface specification, and the sizes and budgets behind them in the Chaves-SFE plan.

Hand-off views
--------------

``make`` builds every view from the repository. They land under ``build/`` and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - View
     - File
     - Made by
   * - Gate-level netlist
     - ``build/flow/1_synth.v``, then the final netlist
     - ORFS synthesis, then the project's stages
   * - Placed database
     - ``build/flow/3_place.odb`` and ``.def``
     - ``make place``
   * - Constraints
     - ``sdc/sfe_func.sdc``, ``sfe_mbist.sdc``, ``sfe_shift.sdc``, ``sfe_capture.sdc``
     - written by hand, one file for each mode
   * - Pad order
     - ``flow/pad_order.tsv``
     - written by hand, read by the pad stage and the floorplan check
   * - Scan chains
     - ``build/flow/scan_chains.json``
     - the scan stitching stage
   * - Layout with seal ring and fill
     - ``build/flow/views/sfe_chip.gds``
     - ``make handoff``
   * - Abstract
     - ``build/flow/views/sfe_chip.lef``
     - ``make handoff``
   * - Timing models
     - ``build/flow/views/sfe_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``make handoff``, one corner in each session, functional mode
   * - Final netlists, parasitics and constraints
     - ``build/flow/views/sfe_chip.v`` (logic), ``sfe_chip_phys.v`` (with fill and pads), ``sfe_chip.spef``,
       ``sfe_chip.sdc``
     - ``make handoff``

The timing models are written in the functional mode with the inputs driven ideally. The slow and fast models use
the extraction with 12% more and 12% less capacitance, as sign-off does; the SPEF in the views is the nominal
extraction. On run route-12 the models give rmii0_txd[0] 7.06 ns after ref_clk into 9 pF at the slow corner and 3.00 ns at the
fast corner.

Supplies and pads
-----------------

The core runs from one 1.2 V supply on five ``sg13g2_IOPadVdd`` and five ``sg13g2_IOPadVss`` pads: two pairs at the
south end of the west edge, two at the south end of the east edge and one pair in the middle of the north edge. The
I/O ring has its own 3.3 V supply on three ``sg13g2_IOPadIOVdd`` and three ``sg13g2_IOPadIOVss`` pads, one pair on
each of those three edges. The south edge carries only the 28 RMII pads and ``ref_clk``, in the order of the
previous part, so boards carry over. Every output is a 16 mA pad rated for a 10 pF load.

Clocks and bring-up
-------------------

``core_clk`` (120 MHz), ``ref_clk`` (50 MHz) and ``spi_sck`` (at most 10 MHz) are independent. A normal start is:

#. Hold ``rst_n`` low for at least 200 ns with ``core_clk`` and ``ref_clk`` running, ``spi_cs_n`` high and
   ``test_mode`` and ``scan_en`` low.
#. Release ``rst_n``. Every port and the core pipeline stay in soft reset (``CONTROL`` reads 0x1F).
#. Write the registers and load the filter, template and subscription tables over SPI.
#. Optionally run memory BIST, which needs the soft resets held and leaves every table cleared, then load the
   tables again.
#. Write 0 to ``CONTROL``. The ports accept frames from then on.

Test modes
----------

With ``test_mode`` high, the ``ref_clk`` and ``spi_sck`` domains run from the ``core_clk`` pad, every reset comes
straight from ``rst_n``, and the soft resets and ``spi_cs_n`` are held off. ``scan_en`` high shifts the four chains
from ``scan_in[3:0]`` to ``scan_out[3:0]`` at up to 20 MHz. Lockup latches join chain segments of different clock
domains, so the tester needs no other clock.

The tester changes every input, ``rst_n`` and ``scan_in`` among them, 10 ns after the rising edge of the scan clock at
the ``core_clk`` pin, and strobes every output 10 ns before the next rising edge. The clock trees take about 3.5 ns
from the pad, so inputs that changed with the edge itself would race the flops' hold at the input and reset pins.
