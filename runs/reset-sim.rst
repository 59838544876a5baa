Four-state reset simulation
===========================

``make reset-sim`` elaborates the RTL with Yosys (``read_slang``, ``proc``, ``bwmuxmap``) and simulates it in
Icarus with the kit's cell and SRAM models. Icarus does not read the RTL's packed arrays of structs directly, which
is why Yosys elaborates first. The RTL has no initial values and the SRAM models start empty, so every flop and every
SRAM row starts unknown.

rst_n falls at 1 ns and is held for 200 ns, its minimum in the interface specification. The bench then reads ID,
enables VLAN_ID0 to VLAN_ID2, writes CONTROL = 0 and reads STATUS while the frames run. Each PHY port sends a frame
of 61 to 63 bytes that is not IPv4, so it goes to the host, and the host sends a tagged frame of 69 to 71 bytes to
each PHY port by its VLAN. No frame ends on a whole word. txd and tx_en of every port, spi_miso and scan_out are
judged at every core_clk edge, every falling ref_clk edge, every rising spi_sck edge and every change of an output,
from the rise of rst_n until the ports have been idle for 2 us after the last frame. Every frame must leave its port
whole with its FCS, and the script fails unless the pass line counts the frames. A missing tool or kit file fails
it as well.

On the RTL of commit e974e34 the target took 26 s, 9 s of it for the 61.1 us of simulation and the rest for
elaboration and compilation::

    RESET SIM PASS: 11455 samples to 61.1 us, 6 frames, every output known
    simulation took 9 s

The earlier bench
-----------------

The earlier bench made no SPI access, so CONTROL kept its reset value 0x1F and every output was held by a reset. A
flop without reset behind an output could only show once the soft resets were released, so it could not fail that
run.

That bench also held rst_n low from time 0 with spi_cs_n high. The SPI slave clears its flops while rst_n is low or
spi_cs_n is high, but a simulated flop clears only on an edge of its asynchronous reset, and that reset was low from
the start. The slave's request flop stayed unknown, the register file took the unknown request, and CONTROL went
unknown 54 ns after rst_n rose, which released every port. A probe in a scratch copy of the old bench printed::

    4167 control=11111 request=x clear_n=0
    254187 control=xxxxx request=x clear_n=0

The bench now lowers rst_n at 1 ns while spi_cs_n is still low and raises spi_cs_n at 2 ns, so the slave's reset
has an edge, and CONTROL holds 0x1F until the bench clears it.

Bad inputs
----------

Each bad input is a scratch copy of the RTL, outside the repository, with one change in ``rtl/rmii_tx.sv``. The
first two are the flops that the earlier bench could not see. The discard flag is a flop whose unknown value reaches
an output only when a frame comes, and tx_en held at 0 is a chip from which no frame leaves.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - RTL
     - Earlier bench
     - This bench
   * - As committed
     - PASS, 264 cycles
     - PASS, 11455 samples, 6 frames
   * - ``tx_en <= 1'b0`` taken out of the reset branch
     - PASS, 264 cycles
     - FAIL, 5845 of 11456 samples unknown (0.2 to 32.5 us), 6 of 6 frames
   * - ``state <= TX_IDLE`` taken out of the reset branch
     - PASS, 264 cycles
     - FAIL, 6 of 11457 samples unknown (32.5 us), 6 of 6 frames
   * - ``discard <= 1'b0`` taken out of the reset branch
     - PASS, 264 cycles
     - FAIL, 7288 of 21071 samples unknown (36.1 to 102.2 us), 0 of 6 frames
   * - ``tx_en`` loaded with 0 instead of its state decode
     - PASS, 264 cycles
     - FAIL, no sample unknown, 0 of 6 frames, 6 errors

Without its reset, tx_en keeps its unknown start value while the port is held in soft reset, and becomes known at
the first ref_clk edge after CONTROL = 0 releases the port. The earlier bench missed it because its ports had left
reset at 290 ns with CONTROL unknown::

    UNKNOWN at 204.183 ns: txd=00000000 tx_en=xxxx spi_miso=0 scan_out=0000
    RESET SIM FAIL: 5845 of 11456 samples unknown (0.2 to 32.5 us), 6 of 6 frames, 0 errors
    RESET SIM FAIL: no pass line with frames

Without its reset, the TX state is unknown during the soft reset, while the reset still holds tx_en and txd low.
After the release tx_en is unknown for one ref_clk cycle, and the falling ref_clk sample sees it::

    UNKNOWN at 32490.000 ns: txd=00000000 tx_en=xxxx spi_miso=1 scan_out=0000
    RESET SIM FAIL: 6 of 11457 samples unknown (32.5 to 32.5 us), 6 of 6 frames, 0 errors

The state is known again one edge later because Yosys writes a case statement as a ``casez`` function whose default
branch takes an unknown select, here the branch that returns TX_IDLE.

The discard flag feeds the FIFO read and the start decision. Port 3 goes unknown when the first words for the host
reach its transmit FIFO, and no frame leaves any port::

    UNKNOWN at 36070.000 ns: txd=00000000 tx_en=x000 spi_miso=0 scan_out=0000
    RESET SIM FAIL: 7288 of 21071 samples unknown (36.1 to 102.2 us), 0 of 6 frames, 6 errors

With tx_en held at 0 every output stays known and the run fails on the missing frames::

    ERROR at 102151.000 ns: frame 0 from port 0 never left port 3
    RESET SIM FAIL: 0 of 18429 samples unknown (0.0 to 0.0 us), 0 of 6 frames, 6 errors

With ``/usr/local/bin`` left out of the path the script printed ``RESET SIM FAIL: not installed yosys``, and with
``PDK_ROOT`` pointing nowhere it named the missing kit files.

What the run leaves out
-----------------------

No frame here gets a lookup, a response, a subscription or a TCP segment, so the filter, the response builder, the
subscription table and the tracker stay idle. A flop without reset whose value reaches an output only through a
response can't fail this run. A response would need a template and a filter entry loaded over SPI, about 30 more
transactions at 6.65 us each.

The ``casez`` default above makes the elaborated Verilog more optimistic about an unknown select than gates are. A
state machine whose unknown state resolves at its next edge is seen only if it reaches an output in that cycle.

The run stays in functional mode. In the RTL scan_out is tied to 0, because the chains are stitched at synthesis,
so its check here is trivial. The scan shift simulation covers the chains.
