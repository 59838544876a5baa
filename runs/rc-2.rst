RC-2: first layout of the mended RTL, stopped after its route stage
===================================================================

Run rc-2 was a clean ``make signoff`` of commit 9f74c53, the RTL with the mends of run mend-1, at 8 threads. Its
stages up to routing ran without a fault, and its routed timing showed that the tracker's new message-end mask had
put too much logic into one cycle. The run was stopped during its ECO stage, the RTL was changed, and run rc-3
started again from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Figures
     - Time
   * - Synthesis
     - 96,280 logic cells (ABC buffers removed), 1,955,118 um2
     - 133 s
   * - Placement
     - core_clk -0.010 ns (TNS -0.03), ref_clk +3.519 ns, spi_sck +0.443 ns, ideal clocks; floorplan check: all
       targets held; early sign-off: sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3
     - 653 s
   * - Clock trees
     - 24 taps, 1,083 gates with 939 clones, 5,817 leaves; region latest registers 2.76 to 3.40 ns before trim
     - 399 s
   * - Route
     - global route 0 overflow (25.97% of resources), 15.49 m; setup -0.894 ns after repair at global route;
       0 router violations; routed setup -3.758 ns, TNS -287.3 ns, hold +0.008 ns
     - 5,815 s
   * - ECO
     - repair on the extracted wires stalled at -3.006 ns on the same endpoint; stopped
     -

Every setup miss after routing ended in the tracker's message-end logic, at ``append_bank_bytes`` and the slot
copies of the length field. From OpenSTA on the route stage's database with its slow SPEF::

    worst slack max -3.891
    tns max -315.28
    u_core.u_tracker.append_bank_bytes[16]_reg/D  required 10.496  actual 14.387  slack -3.891
    u_core.u_tracker.slot_length_high[33]_reg/D   required 10.417  actual 14.049  slack -3.632

The path ran from ``stage1_slot`` through the byte realignment, the 32-way select of the slot's copy, the field
merge, the >504 compare, the message-end sum and the row compare, about 30 cells. Three of its nets crossed the
west SRAM column's channels (cells at x = 772 to 793 um, y = 2,695 to 3,013 um, with 0.135 to 0.268 pF each and
slews up to 2.6 ns), and took 6.4 ns between them. Repair could not shorten a chain that deep.

The fix is in the RTL (commit 5caa308). The slot's copy is read with the stage 1 word and registered beside the
realigned word, and the merge, the message end and the mask work on those registers ahead of the bank byte
registers, with a bypass for a word of the same slot one cycle behind. The bank writes keep their cycle. The whole
bench passed on the changed RTL (17 of 17 items) and so did the reset simulation.

Not run: the local and final ECOs, GDS and sign-off of rc-2.
