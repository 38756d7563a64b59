===============
Placement trial
===============

Every level was taken through the flow's own stages to placement on its designed floorplan:
floorplan, power grid, scan swap and stitching, timing-driven global placement, repair at SS and
FF, detailed placement. The top was placed with the partitions' abstracts written from their
placed databases, one corner a session. Timing is in the ``func`` mode with ideal clocks and
placement-estimated wires; the bar for this stage is setup WNS at SS no worse than -47 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 20 14 12 12 12 14

   * - Level
     - Die (um)
     - Utilization, floorplan / placed
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - SLVT share
     - Cells placed
   * - rdc_bank
     - 48.8 x 175.0
     - 52.8% / 61.3%
     - +182.6
     - -10.7
     - 17.4%
     - 11,048
   * - rdc_tracker
     - 41.0 x 175.0
     - 53.4% / 58.4%
     - +30.5
     - -11.8
     - 15.5%
     - 24,400
   * - rdc_top
     - 392.7 x 191.2
     - own logic only
     - +87.2
     - -260.5
     - 8.5%
     - 6,891 own

Worst paths and what followed
=============================

The tracker at 48 entries placed at -43.7 ps (TNS -24.4 ns), inside the bar but with many
failing endpoints. The depth was set to 32 for size (*First synthesis and tracker depth*), which
also took the worst path to +30.5 ps. Its worst path now runs from the ``trk_valid`` input through
a wide AND into ``stat_busy`` and the channel FIFO write enables, against the 566 ps input
budget. Registering ``trk_valid`` before that logic would give it room and is the next RTL fix
if the routed path misses.

The bank's worst path is the registered ``stat_sweep_done`` output against its output budget
(+182.6 ps); every pipeline stage has more room.

The first top placement stopped at global placement on 16 unconstrained endpoints: top registers
fed by partition outputs that are constant inside the partition (the reserved command field, the
entry bit above the tracker's depth, fixed source bits of bank and tracker answers). The views
give such outputs no arc. Those fields are now tied at the top by specification, and the top
places at +87.2 ps; its worst path is chain 47's ``scan_out`` from the east strip to its pin.

Hold is not repaired before the clock tree. The top's -260.5 ps is the sensor's ``cfg`` and
``rst_n`` pins, which need 0.3 ns of hold and are driven straight from flops; delay cells at the
clock-tree stage, or a launch on the falling edge of ``sens_ref_clk``, will have to cover it.

With ``scan_en`` and ``test_mode`` left free the flow reads about -1.4 ns on ``scan_en``,
because the flow SDC gives it the functional input budget into 3,000 to 5,000 scan-enable pins.
Sign-off times it only in the ``shift`` mode at 5 ns, so the flow holds both at 0 while it
repairs. The shift budget belongs in the flow SDC.

The top was placed before the east port's credit reservation went from four cycles to three (a
constant of its credit logic, see *Testbench and mutants*); it has not been placed again since.

Not checked here: clock trees, routing, extracted parasitics, the FF corner's XOR and half-adder
arcs (the kit's fast RVT library lacks some timing groups that its slow one has, STA-1111).
