============================
eirene-rdc integration notes
============================

eirene-rdc is delivered as the hard block ``rdc_top``, one in each of the 32 home-agent slices.
The routed block measures 428.98 by 191.16 um (run Second full pass) and contains four
``rdc_bank`` instances, one ``rdc_tracker`` and the power-management sensor ``pm_sensor`` at its
center, in one row from west to east. The partitions route on M1 to M5 and the top on M1 to M7.
M8 and M9 carry the power grid, so the chip routes no signals over the block. The ports and
their behaviour are specified in *eirene-rdc interface*, and the design in *eirene-rdc
specification*.

Outline and pins
================

The origin is the south-west corner. Pins on the west and east edges are on M4, pins on the
north and south edges on M5, each 0.084 um deep and 0.024 um wide, at least two tracks apart.

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 8 30

   * - Edge
     - Length
     - Ports and position
     - Pins
     - Neighbour
   * - west
     - 191.16 um
     - ``ha_req_*``, ``ha_rsp_*``
     - 124
     - the slice's home agent, an adjacent pipeline
   * - east
     - 191.16 um
     - ``mc_cmd_*``, ``mc_rsp_*``
     - 99
     - the memory controller, across the slice
   * - north
     - 428.98 um
     - ``reg_*`` above the west strip (x from 0 to 62.2 um), ``droop_alarm`` above the sensor
       (x = 214.52 um)
     - 80
     - register master, clock-stretch logic
   * - south
     - 428.98 um
     - ``clk``, ``rst_n``, ``sens_ref_clk``, ``sens_rst_n``, ``test_mode`` and ``scan_en`` at
       the center (x from 214.52 to 215.00 um), each partition's ``scan_in`` and ``scan_out``
       below it, the top's chains 45 to 49 below the west strip
     - 104
     - clock and reset distribution, tester

The positions are those of the routed layout of run Second full pass. The abstract view gives
the exact shapes.

Supplies and bumps
==================

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Net
     - Voltage
     - Pins
   * - ``VDD``, ``VSS``
     - core
     - M9 stripes 1.92 um wide over the whole height, one of each net every 5.4 um (86 of
       ``VDD`` and 85 of ``VSS``)
   * - ``VDD_SENS``, ``VSS_SENS``
     - core voltage
     - four M9 stripes of each net, 1.6 um wide every 7.2 um and 29.44 um long, over the sensor
       and its keep-out

The block has no bumps, and the chip's bumps or redistribution layer land on the M9 stripes.
``VDD_SENS`` and ``VSS_SENS`` must come from separate bumps and package connections and must not
be joined to ``VDD`` or ``VSS`` on the chip, so that core ground bounce does not reach the
sensor. Inside the block they form a separate grid over the sensor and its 5 um keep-out.

Static IR drop is shared between the levels, because the drops of the levels add. The limits
are given as a share of the supply and are measured from the M9 pins. The drop from the package
to the M9 pins belongs to the chip and adds to them.

.. list-table:: Static IR drop, run Second full pass (IR split at 0.7 V)
   :header-rows: 1
   :widths: 30 16 27 27

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
   * - each ``rdc_bank``, from its M5 pins
     - 1%
     - 0.14%
     - 0.17%
   * - ``rdc_tracker``, from its M5 pins
     - 1%
     - 0.77%
     - 0.68%
   * - ``rdc_top``, from the M9 pins to the partitions' pins and the top's cells
     - 2%
     - 0.83%
     - 0.71%
   * - core rail, worst partition and the top
     - 3%
     - 1.60%
     - 1.39%
   * - sensor rail (``VDD_SENS``, ``VSS_SENS``)
     - 2%
     - 0.10%
     - 0.11%

.. list-table:: Power
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - standard cells, full load
     - 48.13 mW (workload, run Second full pass)
   * - standard cells, idle
     - 3.84 mW, 7.99% of full load (run Second full pass), against a limit of 15%
   * - twelve 256x128 SRAMs
     - 3 mW each, 36 mW (budget)
   * - two two-port register files
     - 1.5 mW each, 3 mW (budget)
   * - sensor
     - 0.4 mW on ``VDD_SENS``

The memories have typical-only models, so their figures are estimates.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - ``func``
     - ``shift``
     - Mean insertion delay of the top's registers
   * - ``clk``
     - 943 ps
     - 5.0 ns
     - 427.6 ps at SS, 319.1 ps at TT, 258.1 ps at FF
   * - ``sens_ref_clk``
     - 10.0 ns
     - 5.0 ns
     - 192.2 ps at SS, 149.5 ps at TT, 125.7 ps at FF

``clk`` is the slice's core clock, the same as the home agent's and the memory controller's.
``sens_ref_clk`` is the sensor reference, asynchronous to ``clk``. Both enter on the south
edge. The ``clk`` figures are the mean arrival at the top's port registers in flat timing on the
final layout of run 12 after its hold round (record Top rebuild). The ``sens_ref_clk`` figures
are from sign-off's timing group on run 11 and were not measured again on run 12, whose hold
round changed no ``sens_ref_clk`` net.

Every port budget counts from the mean clock arrival at the top's registers, the partitions'
registers left out, and the port registers are balanced to that arrival. The chip's clock tree
must therefore balance the block's ``clk`` pin, as a sink with the insertion delay above, against
the neighbours' registers. The block was timed with 28 ps of setup and 8 ps of hold uncertainty,
which must cover the chip's jitter and the skew between the block's port registers and the
neighbours' registers. No port is on a divided or generated clock.

The Liberty view's clock pin carries the insertion delay of the earliest and the latest
register in the block, not the mean. A chip timing run on the Liberty view should take the
mean from the table above.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - Reset
     - Domain
     - Low for at least
     - Effect at the ports
   * - ``rst_n``
     - ``clk``
     - 50 ns (54 ``clk`` periods, 5 reference periods)
     - ``ha_req_ready``, ``ha_rsp_valid`` and ``mc_cmd_valid`` can stay high for up to 6
       ``clk`` cycles after the fall. ``ha_req_ready`` is high again from the 263rd rising
       edge of ``clk`` after the rise.
   * - ``sens_rst_n``
     - ``sens_ref_clk``
     - 50 ns
     - resets the sensor and the block's side of the sensor interface only. Directory traffic
       goes on.

Both resets are asynchronous and active low, and may be asserted and released in any cycle.
Inside the block each is synchronized by two flops and used as a synchronous reset. In
``test_mode`` both bypass their synchronizers, so the tester drives them directly.

``rst_n`` must also reset the memory controller's end of the east channel and the register
master. The home agent must reset with it or drop its outstanding LOOKUPs, because the block
answers no request accepted before the reset once the reset has reached its port registers. The
controller must ignore, and never credit, a command received while ``rst_n`` is low.

Test
====

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 943 ps, ``sens_ref_clk`` 10.0 ns
   * - ``shift``
     - 1
     - 1
     - both 5.0 ns (200 MHz)

The block is full scan with 50 chains. Each chain holds flops of one clock. The SRAMs and
register files are not in the chains. The tester holds both resets high while it shifts.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 26 22 14 38

   * - ``scan_in`` and ``scan_out`` bits
     - Owner
     - Clock
     - Flops a chain
   * - 0 to 31
     - eight in each bank, 8 x *b* + *k*
     - ``clk``
     - 425 or 426 (run Second full pass)
   * - 32 to 44
     - tracker
     - ``clk``
     - about 477 at 56 entries (estimate from synthesis)
   * - 45 to 48
     - top
     - ``clk``
     - 485 or 486 (run Second full pass)
   * - 49
     - top
     - ``sens_ref_clk``
     - 57 (run Second full pass)

In ``shift`` the scan inputs and outputs have 2.0 ns (40% of 5.0 ns) outside the block, against
``clk``, or ``sens_ref_clk`` for chain 49. The scan shift simulation passed through all 49 chains
of the final layout of run Second full pass, which had 12 tracker chains. The constraints cover
the modes ``func`` and ``shift`` only, so a capture cycle, with ``test_mode`` high and ``scan_en``
low, has no mode of its own. Outside ``shift`` the ``scan_out`` bits carry no meaning and can be
unknown after reset.

Plain OpenSTA passes no rising edge through an ICG whose SE input is held high, so a chip
timing run of ``shift`` outside sign-off shows the registers behind the root gates as
unclocked.

Droop alarm
===========

The sensor's ``alarm`` output runs through buffers only to ``droop_alarm`` on the north edge,
with no register and no gate, in every mode and reset state. The block bounds this path to
250 ps. On the final layout it takes 41.5 ps at SS, 32.8 ps at TT and 27.3 ps at FF (run Routed
ECO of the top). These figures start from an ideal edge at the sensor pin, because the sensor's
views give the alarm no drive model.

Register port
=============

The register port on the north edge is a four-phase request and acknowledge handshake with a
12-bit byte address and 32 bits of data each way. ``reg_ack`` rises within 8 ``clk`` cycles of
``reg_req`` and falls within 8 cycles of its fall. The registers and the handshake are
specified in *eirene-rdc interface*, section Register port.

Port budgets
============

The outside delay is the time that the chip spends between the mean clock arrival at the
top's registers and the block's pin. Its minimum is 0 for every interface, so no input may
change before that arrival. Each port register stands next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Interface
     - Outside, maximum
     - Inside
     - Outside path
   * - home agent, in and out
     - 380 ps
     - 535 ps
     - the agent's clock to output and the wire, or the wire and the agent's setup
   * - memory controller, in and out
     - 510 ps
     - 405 ps
     - as above, for the controller across the slice
   * - register port, in and out
     - 470 ps
     - 445 ps
     - as above, for the register master
   * - ``droop_alarm``
     - not clocked
     - 250 ps from the sensor pin
     - the chip's path to its clock-stretch logic
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 2.0 ns
     - 2.97 ns
     - the tester
   * - ``rst_n``, ``sens_rst_n``
     - asynchronous
     -
     - synchronized inside the block
   * - ``test_mode``, ``scan_en``
     - static in each mode
     -
     - 0 in ``func``, 1 in ``shift``

The inside figure is the period less the outside delay and the 28 ps of uncertainty. The
functional ports keep their budgets in ``shift``.

The block's SDC takes this reference from the procedure ``at_mean_arrival`` of the installed
sign-off command, which names the register nearest the mean arrival as ``-reference_pin`` once
the tree is built. The SDC files of the hand-off have that reference resolved on the final
layout at SS (section Hand-off views).

What the chip provides
======================

Clock-stretch logic
-------------------

``droop_alarm`` is asynchronous. The chip's clock-stretch logic must take it unregistered, or
through a synchronizer, and its path from the block's pin adds to the block's 250 ps. The output
delay of 0 on ``droop_alarm`` in the block's SDC only gives the port a clock, so the chip should
bound its part with ``set_max_delay -ignore_clock_latency`` from the block's pin rather than time
it against ``clk``.

Home agent
----------

The home agent must send a request only by the valid/ready rule and match every response by its
txn, because responses leave in any order. A response word stays on ``ha_rsp_valid`` and
``ha_rsp_data`` until an edge at which ``ha_rsp_ready`` is high takes it, and it is transferred
once. Only ``rst_n`` removes a word that has not been taken (*eirene-rdc interface*, section
Resets). The home agent may therefore throttle the responses by any pattern of ``ha_rsp_ready``.

Unlike the block's other functional inputs, ``ha_rsp_ready`` is not registered at its pin. It
reaches 36 flops: the load of the response pin register (``ha_rsp_valid`` and the 34 used bits
of ``ha_rsp_data``) and the next state of the merge's ``skid_valid``, which is not a port
register and stands with the arbiter. Both paths must fit the 535 ps inside, after the same
380 ps outside delay as the other home-agent inputs (section Port budgets).

Memory controller
-----------------

The memory controller must:

* execute the commands to one line in the order it receives them,
* answer every read once, with the read's entry field, and never answer a write,
* return one credit a command, and none for a command received before its own reset or while
  ``rst_n`` is low,
* accept commands once ``ha_req_ready`` first rises after reset, with 16 credits available.

To keep one command a cycle the controller should return each credit within 10 cycles of its
command. Beyond that the channel slows in proportion.

Register master
---------------

The register master must follow the four-phase handshake and reset with ``rst_n``. The port
serves one request at a time. A SENS_CFG write while ``sens_ref_clk`` is stopped is acknowledged
if no transfer is in flight, but its transfer waits for the clock, so a second SENS_CFG write
holds the whole register port until the clock runs again.

Clocks, resets and supplies
---------------------------

The chip must drive ``test_mode`` and ``scan_en`` low outside test, hold each reset low for at
least 50 ns with both ``clk`` and ``sens_ref_clk`` running, and supply ``VDD_SENS`` and
``VSS_SENS`` from the sensor's bumps. After a reset without ``sens_ref_clk``, STATUS[2] and
SENS_CODES are undefined until the first snapshot taken once the clock runs.

Sensor views
============

The sensor is a black box of 19.44 by 19.44 um. Its views in ``views/`` are written from
the sensor's sheet in *Requirements of eirene-rdc*, section Sensor. They are the abstract
``pm_sensor.lef`` and the timing views ``pm_sensor_ss.lib`` (0.63 V, 100 C), ``pm_sensor_tt.lib``
(0.7 V, 25 C) and ``pm_sensor_ff.lib`` (0.77 V, 0 C). The RTL holds a black-box module, and
the testbench a behavioural model.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Sheet item
     - Where it is held
   * - about 20 by 20 um
     - LEF ``SIZE 19.440 BY 19.440``, Liberty area 377.91 um2
   * - 5 um cell keep-out
     - not in the views, because LEF has no halo for a macro. The top's floorplan removes the
       rows within 5 um of the sensor and places a placement blockage there, and the floorplan
       check fails on any cell inside.
   * - no M1 to M4 routing over it
     - LEF obstructions on M1 to M4 over the whole macro. The top's floorplan adds M1 to M4
       obstructions over the keep-out ring.
   * - a separate supply
     - LEF pins ``VDD_SENS`` and ``VSS_SENS`` (two M5 bars each), Liberty ``pg_pin`` entries,
       every signal pin related to them
   * - 0.4 mW
     - Liberty leakage of 0.4 mW on ``VDD_SENS`` at every corner
   * - codes and valid launched 1.5 ns after the reference clock
     - ``rising_edge`` arcs of 1,500 ps from ``ref_clk`` to ``temp_code[11:0]``,
       ``droop_code[7:0]`` and ``code_valid`` at every corner
   * - configuration, 1.0 ns setup and 0.3 ns hold
     - ``setup_rising`` of 1,000 ps and ``hold_rising`` of 300 ps from ``ref_clk`` on
       ``cfg[3:0]``
   * - alarm to its port within 250 ps
     - not in the views, because the alarm has no clock. The top's SDC bounds the path from
       ``u_sensor/alarm`` to ``droop_alarm`` with ``set_max_delay 250``.

The inputs are on M5 at the sensor's south edge and the outputs on M5 at its north edge. The
sheet gives no timing for the sensor's ``rst_n``, and the views give it the configuration's
1.0 ns setup and 0.3 ns hold. The sheet gives no drive strength and no antenna areas. The views
give the code outputs nominal transition tables on their clock arcs, 14 to 110 ps at SS, and
carry no antenna areas. The alarm has no arc and so no drive, and it starts from an ideal edge
in timing.

The LEF is an input of the top's floorplan stage and the SS Liberty of its synthesis, and every
Liberty file of the sensor and the partitions counts in the settings of each of the top's stages,
so a change to any of them builds the top again.

Partition budgets
=================

The budgets below let a partition be implemented again, or timed alone, without the top. They
follow from the top's cycle and grid (*eirene-rdc specification*, sections Partition boundary
budgets and Power).

Port budgets
------------

Every partition output leaves a flop and every input enters one, so a path between two
partitions runs flop to flop across the top. Each partition keeps 40% of the period on its side
and the top's flight takes 20%, so a partition's constraints place 60% of the period outside on
every signal port. The budgets count from the mean clock arrival at the partition's
registers.

.. list-table:: rdc_bank
   :header-rows: 1
   :widths: 14 42 22 22

   * - Interface
     - Ports
     - ``func`` (943 ps), outside maximum and minimum
     - ``shift`` (5.0 ns), outside maximum and minimum
   * - ``req``
     - ``req_valid``, ``req_op``, ``req_txn``, ``req_set``, ``req_tag``, ``req_record`` in,
       ``req_credit`` out
     - 566 ps, 0
     - 3.0 ns, 0
   * - ``rsp``
     - ``rsp_valid``, ``rsp_txn``, ``rsp_status``, ``rsp_record`` out, ``rsp_credit`` in
     - 566 ps, 0
     - 3.0 ns, 0
   * - ``trk``
     - ``trk_valid``, ``trk_kind``, ``trk_txn``, ``trk_set``, ``trk_tag``, ``trk_record`` out,
       ``trk_credit``, ``trk_victim_ack`` in
     - 566 ps, 0
     - 3.0 ns, 0
   * - ``cfg``
     - ``cfg_inject_*`` in
     - 566 ps, 0
     - 3.0 ns, 0
   * - ``stat``
     - ``stat_*`` out
     - 566 ps, 0
     - 3.0 ns, 0
   * - reset and test
     - ``rst_n``, ``scan_in[7:0]`` in, ``scan_out[7:0]`` out
     - 566 ps, 0
     - 3.0 ns, 0
   * - test controls
     - ``test_mode``, ``scan_en`` in
     - constant 0
     - constant 1

.. list-table:: rdc_tracker
   :header-rows: 1
   :widths: 14 42 22 22

   * - Interface
     - Ports
     - ``func`` (943 ps), outside maximum and minimum
     - ``shift`` (5.0 ns), outside maximum and minimum
   * - ``trk``
     - ``trk_valid``, ``trk_kind``, ``trk_txn``, ``trk_set``, ``trk_tag``, ``trk_record`` in,
       ``trk_credit``, ``trk_victim_ack`` out
     - 566 ps, 0
     - 3.0 ns, 0
   * - ``mc``
     - ``mc_ready``, ``mc_rsp_valid``, ``mc_rsp_data`` in, ``mc_valid``, ``mc_data`` out
     - 566 ps, 0
     - 3.0 ns, 0
   * - ``cpl``
     - ``cpl_valid``, ``cpl_txn``, ``cpl_status``, ``cpl_record`` out, ``cpl_credit`` in
     - 566 ps, 0
     - 3.0 ns, 0
   * - ``stat``
     - ``stat_busy``, ``stat_rsp_drop``, ``stat_miss`` out
     - 566 ps, 0
     - 3.0 ns, 0
   * - reset and test
     - ``rst_n``, ``scan_in[12:0]`` in, ``scan_out[12:0]`` out
     - 566 ps, 0
     - 3.0 ns, 0
   * - test controls
     - ``test_mode``, ``scan_en`` in
     - constant 0
     - constant 1

With 28 ps of uncertainty a partition keeps 943 - 566 - 28 = 349 ps inside in ``func``, for
clock to output and the route to the pin, or for the route from the pin and setup. The minimum
of 0 takes no credit for the sender's clock to output, so each partition closes its hold alone.
The inputs are driven by a ``BUFx4_ASAP7_75t_R`` and the outputs load 4 fF. Cells and nets are
derated by 5%, and the memories, which have typical-only models, by 10%.

Flat, the uncertainty counts once, so a path between two partitions leaves 943 - 28 - 2 x 349 =
217 ps for the top's wire and the skew between the two partitions' registers.

Clock latency at the port registers
-----------------------------------

The top clocks each partition so that the mean arrival of the partition's port registers meets
the mean arrival of the top's port registers. The specification allows 30 ps between the two,
and port registers of one interface must lie within 30 ps of their mean at every corner.
Sign-off's port-skew check holds each level's port registers to 47.2 ps (5% of the period) from
the mean arrival of that level's registers.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Partition
     - Mean insertion delay of its port registers, from its ``clk`` pin, in its final view
     - Offset from the top's port registers in flat timing (run Top rebuild, run 12 after its
       hold round)
   * - ``rdc_bank``
     - 234.5 ps at SS, 147.4 ps at FF
     - -34.6 to -18.7 ps at SS, -20.9 to -17.1 ps at FF
   * - ``rdc_tracker``
     - 226.2 ps at SS, 139.1 ps at FF
     - -23.6 ps at SS, -13.1 ps at FF

The offsets come from flat timing over the routed levels, each partition's extraction joined at
its pins. They meet the specification's 30 ps at FF, and at SS for every instance but
``u_bank3``, whose port registers arrive 34.6 ps before the top's. The partitions' views read
their clocks later than their layouts do, because the views take the ``clk`` port as an ideal
source (record Clock entry), so the top's tree is balanced late against them. The miss stands in
``signoff/pending``.

The top's tree stage sizes each partition's trunk, and delays the top's own tree where a
partition comes late, from the latency in the partition's view. The partitions' Liberty views
count in the digests of the top's stages, so a partition implemented again with another latency
rebuilds the top from its floorplan. The tracker's latency falls from SS to FF by a third and
the top's by two fifths, so the tracker is set about 12 ps later at FF than at SS.

IR drop
-------

Each partition is held to 1% of the supply from its M5 supply pins, and the top to 2% from its
M9 pins to the partitions' pins. The top's grid feeds each partition through M6 straps every
2.7 um onto its M5 pins. The bank drops 0.17% and the tracker 0.77% (run Second full pass). A
partition implemented again must stay within 1% with its supply pins where they are, because
the top's share was measured with them.

Hand-off views
==============

``make handoff`` builds every level to its final layout and views and copies them into
``build/handoff/LEVEL``, where LEVEL is ``rdc_top``, ``rdc_bank`` or ``rdc_tracker``. The views
are written from the final layouts whether or not sign-off has passed, and the open items stand
in ``signoff/pending``.

* GDS, ``LEVEL.gds``, from ``make rdc_top-gds`` and the partitions' ``make LEVEL-gds``.
  KLayout writes it from the level's final DEF, merged with the standard cells' layouts. The
  top's GDS also takes in the partitions' GDS, so it holds the five partition instances.
  ``pm_sensor``, the twelve SRAMs and the two register files are empty cells, because the kit's
  memories and the sensor have no layout.
* LEF, ``LEVEL.lef``, from ``make LEVEL-abstract``. OpenROAD's ``write_abstract_lef`` writes it
  from the final database.
* Liberty at SS, TT and FF, ``LEVEL_slow.lib``, ``LEVEL_typical.lib`` and ``LEVEL_fast.lib``,
  from ``make LEVEL-abstract``. ``write_timing_model`` writes them from the final database and
  its parasitics, with the level's SDC less its driving cells and without a mode file, one
  session a corner. ``write_timing_model`` leaves the SDC's timing derates out, so each input's
  setup and hold checks are then raised by what the derates cost that input's worst slack in
  the same session, with the input at the edge of every clock that its checks relate to
  (``flow/common/view_derate.tcl``). In the top's views that CI writes from its floorplan
  (``make check-abstract-top``), ``test_mode``, ``rst_n`` and ``sens_rst_n`` have checks against
  both ``clk`` and ``sens_ref_clk``, and the two resets, whose hold paths are all false, take no
  hold shift. A chip timer that derates the view's
  delays as any cell's then sees the level's own on-chip variation on its inputs as well. A
  view has one clock-to-output delay for both checks, which ``write_timing_model`` takes from
  the latest arrival; the FF view, which a chip timer reads for hold, gives each output its
  earliest arrival instead (up to 11.9 ps earlier on the bank's final layout and 10.0 ps on the
  tracker's), so setup read at FF on the view is early by as much. The ``_cts`` copies beside
  them in ``build/LEVEL`` serve the top's flow and are not handed off.
* Netlist, ``LEVEL.v``, from ``make LEVEL-final``, written from the final database after fill.
* SPEF, ``LEVEL.spef``, from ``make LEVEL-final``, extracted from the final database with the
  kit's one set of extraction rules, which serves every corner. No target writes a SPEF for
  each extraction corner.
* SDC for each mode, ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``, written by ``make handoff``
  itself (``flow/common/handoff_sdc.tcl``). It reads the final database, its SPEF and the SS
  libraries, then the mode file and the level's SDC, and writes the constraints with the port
  budgets resolved to a reference register, so a chip timer needs no sign-off procedure.
* Sensor views, ``views/pm_sensor.lef`` and ``views/pm_sensor_ss.lib``, ``_tt.lib`` and
  ``_ff.lib``, committed and written from the sensor's sheet (section Sensor views). ``make
  handoff`` copies them to ``build/handoff/pm_sensor``.
* Flat timing over both levels with extracted parasitics at SS, TT and FF in both modes, from
  ``make figure-flat_timing``, on the netlist and extraction of each level's sign-off run, so it follows ``make signoff``.
  A net that crosses a partition's edge has its wires in two extractions, which are joined
  into one network, and the script fails on a driver that it cannot annotate.
* Partition budgets, section Partition budgets above.
