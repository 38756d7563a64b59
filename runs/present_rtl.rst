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
setup +1.2 ps and hold +6.2 ps, 11,266 cells and no overflow, and its detailed route had started
when this was written. It has no routed figures, final layout or sign-off run.
