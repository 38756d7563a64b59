==========================
Layouts on the present RTL
==========================

The response word held on the pins (dba3f1b) and six completion credits (82997db) change the
tracker's and the top's RTL and leave the bank's as it was. The tracker also takes a clock entry
buffer at its clock pin (2409e7f), as the bank does. Each level was built by ``make`` from
synthesis in an empty build folder on a machine of its own, at the level's fixed thread count.

Bank
====

``make rdc_bank-abstract`` took 83 min at four threads, 42 min of it in detailed route and 28 min
in the routed ECO. Its figures are those of the recorded layout (record *Clock entry*, second
attempt) to the tenth of a picosecond::

  func_setup_wns_slow_ps 89.3
  func_hold_wns_fast_ps 5.9
  cells 12500
  cell_area_um2 2255.1

The first whole sign-off run failed DRC and LVS with ``there is no file
build/rdc_bank/final.gds``, because the views' target does not write the GDS. After ``make
rdc_bank-gds`` the whole run with ``--record`` gave SIGNOFF PASS, 27 groups, and wrote the same
figures to ``runs/signoff.csv``.

Tracker
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Routing time run (earlier RTL, no entry buffer)
     - Present RTL, entry buffer
     - Recorded tracker (earlier flow)
   * - tree stage, setup SS / hold FF
     - n/a
     - +7.8 / -16.9 ps
     - -1.8 / -20.8 ps
   * - global route, setup / hold, overflow
     - +0.8 / -1.5 ps, 0
     - +2.9 / +6.3 ps, 0
     - -13.0 / -11.9 ps, 0
   * - slew buffers at global route
     - 548
     - 425 in 216 nets
     - n/a
   * - detailed route, markers by pass
     - 15,900 / 4,078 / 3,347 / 129 / 10 / 6 / 6 / 0
     - 15,869 / 3,812 / 3,162 / 181 / 7 / 1 / 1 / 0
     - 17,535 first pass
   * - detailed route time, ten threads
     - 2 h 37 min
     - 50 min
     - 3 h 58 min at eight
   * - threshold stage, setup / hold
     - +7.4 / +4.6 ps
     - +10.9 / +2.0 ps
     - n/a
   * - routed ECO repairs
     - 3 port registers, 22 slew nets, 21 setup endpoints
     - 2 port registers, 7 slew nets, 37 hold endpoints, 87 nets routed again
     - n/a
   * - ECO route
     - stopped
     - 30 min, 0 markers
     - n/a
   * - slew round
     - not run
     - 3 nets, 10 nets routed again, 26 min, 0 markers
     - n/a
   * - final layout, setup / hold, cells
     - n/a
     - +10.7 / +6.3 ps, 35,844 cells, 5,516.3 um2
     - +2.0 / +5.8 ps (sign-off)

The entry buffer took the port's two loads and moved ``clkbuf_0_clk`` halfway from 94.2 um::

  [INFO FLW-0051] clock entry buffer BUFx16f_ASAP7_75t_L for 2 loads of clk.
  [INFO FLW-0053] clkbuf_0_clk: moved halfway from 94.2 um to the entry buffer.

The view's port registers arrive at 265.4 ps at SS, 198.6 ps at TT and 160.4 ps at FF (the bank's
252.8, 192.1 and 157.3 ps). The tracker took 2 h 14 min from synthesis to its views at ten
threads, where the recorded chain took 8 h 49 min. Its first route left about as many markers in
each pass as the routing time run's, which shared the machine with a top route and a sign-off run,
while this one shared it with the bank's route and simulations for part of its time.

``signoff run signoff/rdc_tracker.toml -j 4 --record`` on this layout, both modes, 18 min 38 s::

  SIGNOFF PASS rdc_tracker: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +12.1 ps at SS and hold +5.8 ps at FF, the clock pin's slew 28.7 ps at TT and static IR
drop 0.773%. The figures now stand in ``runs/signoff.csv`` in place of the earlier RTL's.

``scripts/scan_shift/run.sh rdc_tracker`` on the final layout shifted through all 13 chains
at 200 MHz (476 to 477 flops a chain)::

  chains 13 failed 0 cycles 541
  scan shift rdc_tracker: PASS, 13 chains

.. image:: tracker_present_final.png

``scripts/port_registers.tcl``, changed for the top below, is an input of the routed rounds'
stage digests, so the tracker's routed ECO and slew round ran again when its GDS was made
(57 min at ten threads). Both rounds gave the same layout: the final database is byte for byte
the first run's, so the final stage and the views were not run again.

Top
===

The top's global placement stopped at once on the present RTL::

  Error: global_place.tcl, 52 the port ha_rsp_ready meets logic (_10589_) before a register

``ha_rsp_ready`` now drives the response pin register's load enable and has no register of its
own, so the port-register search passes over its logic (b29926e). The top was then built to
global route on the bank's final views and on tracker views written from the tracker's
global-route database with clock wires estimated at M5, at four threads where the top takes eight.
It is not the flow's build, and it judges the new response path before the top's own run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Setup SS, worst path
     - Hold FF
   * - tree stage
     - -1.1 ps, ``ha_rsp_ready`` to ``ha_rsp_valid``
     - +6.7 ps
   * - global route, 0 overflow
     - -18.2 ps, ``u_east_port.ready_history[0]`` to the tracker's root gate enable
     - -1.9 ps

At the tree stage ``ha_rsp_ready`` took 417 ps of its 535 ps budget, because the gate that joins it
to the arbiter's grant was placed beside the arbiter and its output ran back to the pin flop
(three buffers, 135 ps). Global route's repair met that path. The global route's one miss is the
tracker's root gate, whose clock arrives 540 ps ahead of the top's registers, so that the enable
from the east port has about 400 ps less the gate's 117 ps setup.

The top's own run, on both partitions' final views at eight threads, reached global route with
setup +1.2 ps and hold +6.2 ps, 11,266 cells and no overflow.

First layout
------------

Detailed route took 29 min and left no marker. The routed ECO added 7 slew buffers and 48 hold
buffers and split one port leaf in series. Its detailed route stopped once on a merge register
without access point and took 56 min in two sessions::

  session 1 stopped on u_west_port.u_merge.gen_source\[4\].u_fifo.gen_entry\[2\].value\[18\]$_DFF_P_/D without access point; routing its net again

``signoff run signoff/rdc_top.toml -j 8`` on the final layout (42 min) passed 27 groups, with
setup +79.4 ps at SS, hold +6.1 ps at FF, DRC and LVS. The die area goal was open and the clocks
group failed::

  fail port_skew/func/SS/clk: 0.048769 ns (at most 0.04715), u_sens_if.u_snap_sync.q$_DFF_P_/CLK at 0.5091, mean 0.4604; 1 of 266 port registers
  fail slew/func/TT: 103.58 ps (at most 60), u_sens_if.snap_hold[5]$_SDFFE_PN0P_/CLK; 8 of 2065 pins over

Both misses came from the tree:

* The south edge's port registers stood along 150 um of the edge (x = 82 to 231 um) under one
  leaf at their centre, because port leaves were split only where two neighbours stood over
  120 um apart. ``u_sens_if.u_snap_sync.q`` was 107 um from that leaf. The routed ECO gave it a
  leaf of its own in series after the old one, which added 75 ps. Port leaves now take no
  register further than ``CTS_SINK_REACH`` (45 um) from the first register of the leaf, and the
  south edge has three leaves.
* The sensor clock's leaf ``clkbuf_3_5_0_sens_ref_clk_regs`` stood 95 um from its eight registers.
  The tree stage and the ECO move such leaves, but they passed over any net with an inverter on
  it, and the tree builder had hung an inverter dummy load (``clkload157``, output unconnected) on
  this one. An inverter with no output now counts as a dummy load and moves with its leaf, and
  the ECO uses the tree stage's procedure. Seven leaves moved at the tree stage::

    [INFO FLW-0097] clkbuf_3_5_0_sens_ref_clk_regs moves 133.588 um to the centre of its 8 sinks.

Two faults of the flow itself were found on the way. The hold round linked the first round's
extraction into its folder under the name that its own detailed route writes, so it overwrote
the first round's extraction, and every later ``make`` ran the threshold swaps and the hold round
again. It now copies the file. And ``make signoff``, ``make scan-shift`` and ``make bench`` ran
nothing for a level, because their ``LEVEL`` targets were pattern rules on phony targets, which
make never searches. They are now static pattern rules. The changes to the routed ECO's scripts
are inputs of every level's routed rounds, so both partitions' rounds ran again: each gave a
final database byte for byte the same as the one that was signed off.

Second layout
-------------

From the tree stage on the new tree (e16a227):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - First layout
     - Second layout
     - Third layout
   * - tree stage, setup / hold
     - +7.3 / +6.5 ps
     - +7.3 / +6.5 ps
     - (second layout's)
   * - global route, setup / hold, cells
     - +1.2 / +6.2 ps, 11,266
     - +2.2 / +5.9 ps, 11,237
     - (second layout's)
   * - detailed route
     - 29 min, 0 markers
     - 29 min, 0 markers
     - (second layout's)
   * - routed ECO
     - 7 slew, 48 hold buffers, 56 min
     - 47 hold buffers, 28 min
     - (second layout's)
   * - hold round, margin
     - 10 buffers, 6 ps
     - 1 buffer, 6 ps
     - 62 buffers for 324 endpoints, 10 ps, 28 min
   * - sign-off setup / hold
     - +79.4 / +6.1 ps
     - +67.2 / -0.07 ps
     - +67.1 / +0.7 ps
   * - sign-off clocks group
     - fails
     - passes
     - passes

On the second layout sign-off's clocks group passed, and one endpoint missed hold::

  fail hold/func/FF: -6.9e-05 ns (at least 0), u_west_port.u_dispatch.gen_bank[3].fields[50]$_DFF_P_/QN to u_reg_block.poison_set[25]$_DFF_P_/SI; 1 of 4854 endpoints miss

The hold round had repaired that path to its 6 ps margin. Sign-off reads it 6.1 ps worse, and its
capture clock comes through a leaf at the end of a long wire from ``wire4490``. The hold round
now repairs to 10 ps (``HOLD_ROUND_MARGIN``), which gave the third layout.

Third layout
------------

The hold round took 28 min at eight threads and its detailed route left no marker.
``signoff run signoff/rdc_top.toml -j 8 --record`` on the final layout, both modes, 42 min::

  SIGNOFF OPEN rdc_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
  fail die_area_um2: 88279 (at most 82000)

Setup is +67.1 ps at SS and hold +0.7 ps at FF, and the clocks, DRC, LVS, IR and mutants groups
pass. The figures now stand in ``runs/signoff.csv`` in place of run 12's. The partitions' whole
runs were made again on their unchanged layouts with the bench at 6dc9079, which adds
test=merge, and gave SIGNOFF PASS with the same figures.

The project's own checks on these layouts:

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Check
     - Result
     - Bound
   * - flat timing, both modes, SS, TT and FF
     - setup +12.1 ps at SS, hold +0.7 ps at FF; partitions' port registers within 28.2 ps of the
       top's at SS; the top's port registers 32.0 ps from their mean at SS (fails)
     - 0 ps; 30 ps
   * - clock levels
     - ``u_tracker`` 31.2 ps before the top's port registers at SS (fails), 16.7 ps at FF; banks
       within 5.1 ps
     - 30 ps
   * - SLVT share
     - 9.87% of 97,458 cells
     - 35%
   * - idle power
     - 8.49% (4.50 of 53.03 mW)
     - 15%
   * - IR split
     - bank 0.244%, tracker 0.773%, top 0.702%, sensor 0.106%, core 1.436%
     - 1%, 1%, 2%, 2%, 3%
   * - utilization
     - bank 39.84%, tracker 45.20% at the floorplan (fails, row utilization)
     - 53%
   * - scan shift, 200 MHz
     - 50 of 50 chains from the top's scan ports (57 to 502 flops), 566 cycles
     - every chain
   * - four-state reset check
     - RTL and final netlists pass
     - no unknown

The tracker's clock pin is reached 161.5 ps after ``clk`` at SS and the banks' 206.0 to 209.9 ps,
because the tree stage left the tracker's branch at a trunk of one buffer, 26.3 ps early at SS
in its last round::

  [INFO FLW-0077] round 4: ... u_bank0 -4.3/-4.7, u_bank1 +6.5/+0.8, u_bank2 +5.6/+0.2, u_bank3 -3.8/-4.8, u_tracker -26.3/-16.3 ps.

Flat timing's summaries and worst paths are in ``runs/flat_timing_present/``
(``scripts/flat_excerpt.py``).

.. image:: top_present_final.png

The top's flow took 1 h 45 min at eight threads from synthesis to its final layout on the second
layout's stage times (15.7 min to global route, 29 min of detailed route, 28 min for each routed
round). The first layout's routed ECO took 56 min, because its detailed route ran twice.
