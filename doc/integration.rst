============================
eirene-rdc integration notes
============================

eirene-rdc is delivered as the hard macro ``rdc_top``, one for each of the 32 home-agent slices.
It is built in ASAP7, about 400 by 191 um, and contains four ``rdc_bank`` instances, one
``rdc_tracker`` and the power-management sensor ``pm_sensor`` at its center. The block uses
M1 to M7 for signals and M8 and M9 for its power grid, so the chip routes no signals over it.
Its ports, registers and behaviour are specified in *eirene-rdc interface*.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Clock
     - ``func``
     - ``shift``
     - Source
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 5.0 ns
     - the slice's core clock, the same as the home agent's and the memory controller's port
       registers
   * - ``sens_ref_clk``
     - 10.0 ns (100 MHz)
     - 5.0 ns
     - the sensor reference, asynchronous to ``clk``

Both clocks enter on the south edge. The block was timed with 28 ps of setup and 8 ps of hold
uncertainty on each clock, so the chip's jitter and its skew to the block's pin must stay within
those figures. The block's tree balances its port registers against the partitions, and the
Liberty view gives the insertion delay from the ``clk`` pin to the mean arrival at the port
registers. No port of the block is on a divided or generated clock.

Resets
======

``rst_n`` and ``sens_rst_n`` are asynchronous and active low, and each must stay low for at
least 50 ns. They are synchronized inside the block and may be released in any cycle.

``rst_n`` must also reset the memory controller's end of the east channel and the register master,
and the home agent must reset with it or drop its outstanding LOOKUPs, because the block answers no
request accepted before the reset once the reset has reached its port registers. That takes up to 6
``clk`` cycles after ``rst_n`` falls, and until then ``ha_req_ready``, ``ha_rsp_valid`` and
``mc_cmd_valid`` can stay high. The controller must ignore, and never credit, a command received
while ``rst_n`` is low. The block accepts requests again 263 ``clk`` cycles after ``rst_n`` rises,
once its banks have swept their sets. ``sens_rst_n`` resets the sensor and its side of the block
only, and directory traffic goes on through it.

In ``test_mode`` both resets bypass their synchronizers, so the tester drives them directly.

Supplies and bumps
==================

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Net
     - Voltage
     - Connection
   * - ``VDD``, ``VSS``
     - core
     - M8 and M9 mesh of the block, fed from bumps on a regular pitch over the whole block
   * - ``VDD_SENS``, ``VSS_SENS``
     - core voltage
     - the sensor's quiet supply, from its own bumps above the die's center, never joined to the
       core grid inside the block

The chip must bring ``VDD_SENS`` and ``VSS_SENS`` from their own package connections, so that
core ground bounce does not reach the sensor. The sensor draws 0.4 mW.

The block's static IR drop limits are 3% of the supply on the core rail (1% in each partition,
2% in the top) and 2% on each sensor net, measured from the block's bump connections. The drop
from the package to the bumps is the chip's and adds to these.

.. list-table:: Power
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - twelve 256x128 SRAMs
     - 3 mW each, 36 mW
   * - two two-port register files
     - 1.5 mW each, 3 mW
   * - sensor
     - 0.4 mW on ``VDD_SENS``
   * - standard cells, idle
     - at most 15% of their full-load power

Pins and budgets
================

.. list-table::
   :header-rows: 1
   :widths: 12 34 12 42

   * - Edge
     - Ports
     - Pins
     - Neighbour
   * - west
     - ``ha_req_*``, ``ha_rsp_*``
     - 124
     - the slice's home agent, an adjacent pipeline
   * - east
     - ``mc_cmd_*``, ``mc_rsp_*``
     - 99
     - the memory controller, across the slice
   * - north
     - ``reg_*`` above the west strip, ``droop_alarm`` above the center
     - 80
     - register master, chip clock-stretch logic
   * - south
     - clocks, resets, ``test_mode``, ``scan_en``, 49 ``scan_in``, 49 ``scan_out``
     - 104
     - clock and reset distribution, test

The budgets are the delay outside the block, counted from the mean clock arrival at the block's
port registers, each of which stands next to its pin. The outside delay must be at least 0, so
no input may change before that arrival.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Interface
     - Outside delay
     - Meaning for the chip
   * - home agent, in and out
     - 380 ps
     - the agent's clock to output and the wire to the block, or the wire from the block and the
       agent's setup
   * - memory controller, in and out
     - 510 ps
     - as above, for the controller across the slice
   * - register port, in and out
     - 470 ps
     - as above, for the register master
   * - ``droop_alarm``
     - not clocked
     - the block's path from the sensor is at most 250 ps, and the chip's path to its
       clock-stretch logic is added to it
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 2.0 ns
     - against ``clk``, or ``sens_ref_clk`` for chain 48
   * - ``rst_n``, ``sens_rst_n``
     - asynchronous
     - synchronized inside the block
   * - ``test_mode``, ``scan_en``
     - static in each mode
     - 0 in ``func``, 1 in ``shift``

Neighbours
==========

The home agent must:

* send a request only by the valid/ready rule, and match every response by its txn, because
  responses leave in any order,
* not assume that ``ha_rsp_valid`` and ``ha_rsp_data`` stay stable until a word is taken. A
  word not taken is shown again two cycles later, and another word may be shown in between.

The memory controller must:

* execute the commands to one line in the order it receives them,
* answer every read once, with the read's entry field, and never answer a write,
* return one credit a command, and none for a command received before its own reset or while
  ``rst_n`` is low,
* accept commands once ``ha_req_ready`` first rises after reset, with 16 credits available.

To keep one command a cycle the controller should return each credit within 10 cycles of its
command. Beyond that the channel slows in proportion.

The register master must follow the four-phase handshake and reset with ``rst_n``. A SENS_CFG
write is acknowledged only while ``sens_ref_clk`` runs and the sensor is out of reset, so the
master must not write SENS_CFG while the reference clock is stopped.

Test
====

The block is full scan with 49 chains: 8 in each bank, 12 in the tracker, 4 in the top on
``clk`` and one in the top on ``sens_ref_clk``. The chains shift at 200 MHz in mode ``shift``,
with ``test_mode`` and ``scan_en`` high and both resets held high. Each chain holds at most about
500 flops. The numbering of ``scan_in`` and ``scan_out`` is given in *eirene-rdc interface*,
section Test. The SRAMs and register files are not in the chains.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - ``rdc_top`` with its five partition instances, in which the sensor is an abstract cell
       to be replaced by the power-management team's layout
   * - LEF
     - abstract of ``rdc_top``: outline, signal pins, supply pins of ``VDD``, ``VSS``,
       ``VDD_SENS`` and ``VSS_SENS``, and obstructions on M1 to M9
   * - Liberty
     - timing model of ``rdc_top`` in ``func`` at SS and FF, one corner a file
   * - netlist
     - Verilog of ``rdc_top``, ``rdc_bank`` and ``rdc_tracker``, with ``pm_sensor`` as a black box
   * - SPEF
     - extracted parasitics of each level at each corner
   * - SDC
     - constraints of ``rdc_top`` for ``func`` and ``shift``
   * - partition budgets
     - the constraints of ``rdc_bank`` and ``rdc_tracker``, with 566 ps input and output delays
       on their signal ports
   * - sensor views
     - LEF, Liberty at SS, TT and FF, and a behavioural model of ``pm_sensor``, written from the
       sensor's sheet in the *Requirements of eirene-rdc*, section Sensor
   * - flat timing
     - setup and hold over both levels with extracted parasitics, every mode and corner

The repository's Makefile builds every view from a clean checkout. The SRAM and register-file
timing models are typical only and are derated by 10%, so figures that rest on them are
estimates.
