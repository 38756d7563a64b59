=================================
First synthesis and tracker depth
=================================

Every level was synthesized at full size with the flow's synthesis (ORFS with the project's
script, WC corner, LVT, RVT and SLVT cells, no adder map, clock gates inferred). The counts
include buffers.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Level
     - Estimate
     - First synthesis
     - Flops
     - Reason for the difference
   * - rdc_bank
     - 20,000
     - 12,145
     - 3,353
     - The bank is flop-bound. Its input queue (1,064 flops) and pipeline registers (about
       2,060) dominate, and the eight SEC-DED decoders map to 1,728 cells, far below the
       estimate's share for the ECC and compare column.
   * - rdc_tracker
     - 23,000
     - 30,160 at 48 entries
     - 5,671
     - Three 35-bit compare arrays (32 + 32 + 48 entries), the 48:1 address mux and the
       enables of 5,700 flops.
   * - rdc_top (own logic)
     - 10,000
     - 6,633
     - 2,039
     - The response merge (976 flops) and the register block are smaller than estimated; the
       top has no wide datapath of its own.

TRACKER_DEPTH
=============

The tracker was synthesized at each depth with yosys and abc at 943 ps (counts without the
flow's buffers):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - TRACKER_DEPTH
     - Cells
     - Flops
     - Cell area (um2)
   * - 32
     - 22,716
     - 4,625
     - 3,597
   * - 40
     - 25,308
     - 5,151
     - 4,008
   * - 48
     - 27,597
     - 5,671
     - 4,397
   * - 56
     - 30,008
     - 6,191
     - 4,793

TRACKER_DEPTH is set to 32, the depth nearest the tracker's estimate of 23,000 cells. The flow's
synthesis then gives 24,697 cells with 4,625 flops. The workload needs about 17 entries (0.25
misses a cycle over a 68-cycle entry life), and its figure stays at 1000 requests per 1000
cycles. A stream of LOOKUPs that all miss is limited to about 0.47 misses a cycle at this depth.

Nothing was padded or cut to reach a number. The bank and the top's own logic lie below their
estimates for the reasons in the table, and with the current synthesis (bank 10,810, tracker 24,697, top 6,633) the whole block comes to
about 74,600 synthesized cells against the planned 113,000 placed cells, before the clock tree, hold repair and fill.
