============
Bank at 53%
============

The bank started at 36% because at 53% its logic column overflowed M3 at global route after the
clock tree and hold repair (run *First full pass*). Two attempts at 53% were made, each judged
with ``make rdc_bank-groute``. Both still overflowed, and the bank now starts at 40%. Figures
are from the flow's reports unless a sign-off run is named. The layer tables come from a global
route of each attempt's clock-tree database with ten rounds against overflow, because the
stage's own route did not end: after 50 rounds it dropped the non-default rule of one clock net
and started again, and it was stopped after 38 minutes.

Attempt 1: skew between gated and free registers
================================================

The tree builder puts the 24 synthesis clock gates on a tree of its own, which it balances only
coarsely against the registers. On the first pass's placement the gated registers came 46 ps
before the free ones at SS (30 ps at FF), and the free registers spread from 305 to 380 ps,
because four branches at the north end hung on long wires of one buffer. Scan chains were
stitched by location, so a shift path joined a gated flop and a free one wherever they stood
side by side, and hold repair put 2,815 buffers on such paths.

The bank's clock stage (``flow/rdc_bank/cts.tcl``) now balances the tree after the builder: each
clock gate, and each buffer two levels above its registers, is brought to the mean arrival of
the free registers at SS by delay buffers in front of it, or moved one level up when late. With
``SCAN_ORDER = branch`` the scan stage stitches the flops of one branch one after another. The
port registers are placed beside their pins by the floorplan and clocked by a branch of their
own on each edge, balanced to the same arrival.

.. code-block:: text

   [INFO FLW-0062] 42 units, free registers at 303.0 ps at SS.
   [INFO FLW-0063] round 0: worst unit 181.7 ps from 303.0, 64 delay buffers.
   [INFO FLW-0063] round 5: worst unit 13.8 ps from 303.0, 71 delay buffers.
   [INFO RSZ-0046] Found 502 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1004 hold buffers.

Of the remaining hold misses, 216 were on SRAM inputs: the tree had hung SRAM 1 on a long net,
25 ps after the registers that write it at FF. The rest were input ports, whose minimum delay of
zero takes no credit for the sender. The column overflowed as before:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2               95452         47722           50.00%             6 /  1 / 1460
   M3              138692        123073           88.74%             1 / 13 / 18390
   M4              106367         28175           26.49%             6 /  1 / 411
   M5               96549         51436           53.27%             0 /  4 / 2613
   Total           437060        250406           57.29%            13 / 19 / 22874

.. image:: bank_53_attempt1_congestion.png

A global route of the placed database alone, before the tree, already overflowed by 20,557, so
hold buffers were not the cause. The overflow lay in the two 10 um stretches of column beside
SRAM 2, where SRAMs 0, 1 and 2 face each other and every wire runs vertically.

Attempt 2: the column
=====================

The 53% core is 47.95 um wide and its column 10.2 um. Placement-only global routes (ten rounds)
compared arrangements of the same netlist: SRAM 2 centred on the hub edge overflowed by
20,557, beside SRAM 1 by 12,894, and beside SRAM 0 by 7,599. With SRAM 2 beside SRAM 0 the north
half becomes one block as wide as the core less one SRAM, where the queue, compare and port
registers sit, and only the south half is a column between two pin edges. Turning SRAM 0 (R180)
and SRAM 2 (MX), so that the ways that span two SRAMs meet where the SRAMs meet, made it worse
(9,890) and was dropped. Each capture register now stands beside its read-data pin, so that each
way's check and correction is placed at its own SRAM (7,295). Each SRAM takes its clock from a
trunk of its own, 80 ps at SS before the registers, the earliest that the 160 um trunk to SRAM 1
allows.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2               95291         40987           43.01%             3 /  1 / 791
   M3              138318        114792           82.99%             0 / 10 / 6326
   M4              106329         25085           23.59%             3 /  0 / 239
   M5               96460         56954           59.04%             0 /  3 / 1068
   Total           436398        237818           54.50%             6 / 14 / 8424

.. image:: bank_53_attempt2_congestion.png

The overflow is now at the north end of the south column, which every wire between the two
halves of the bank passes. A row of gcells there carried 625 vertical wires on 461 tracks.

.. list-table:: Global route after the clock tree and hold repair
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Run
     - Start
     - Overflow
     - Cells
     - Hold buffers
     - Gated against free (SS / FF)
     - Port registers from their mean (SS / FF)
   * - first full pass
     - 53%
     - 22,650
     - 14,628
     - 2,815
     - -46 / -30 ps
     - 60.8 / 47.2 ps
   * - attempt 1
     - 53%
     - 22,874
     - 12,858
     - 1,004
     - +3.9 / +0.3 ps
     - 7.1 / 10.7 ps
   * - attempt 2
     - 53%
     - 8,424
     - 12,661
     - 817
     - +4.0 / +1.1 ps
     - 9.1 / 13.3 ps
   * - chosen
     - 40%
     - 0
     - 12,522
     - 743
     - +1.4 / +0.6 ps
     - 11.9 / 11.6 ps

Skews are mean arrivals on the tree stage's estimate. The first pass's skews are measured in the
same way on the second pass's tree at 36%, built by the same stage. Hold buffers include those
of the global-route stage.

The chosen start
================

With attempt 2's changes, a placement-only route at 46% still overflowed by 1,087. The gcells at
the column's north end needed 36% more tracks after the clock tree, and 40% widens the column
from 10.2 to 16.6 um, 45% more. Starts of 41% to 45% were not tried further: at those widths
the pin placer cannot place the 67-pin request group (PPL-0086), as the groups stand. The bank
at 40% has a 54.43 um core, 2.59 um narrower than at 36%.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              126545         39290           31.05%             0 /  0 /  0
   M3              174330         99564           57.11%             0 /  0 /  0
   M4              135680         18997           14.00%             0 /  0 /  0
   M5              122385         49888           40.76%             0 /  0 /  0
   Total           558940        207739           37.17%             0 /  0 /  0

.. image:: bank_40_congestion.png

At global route ``func`` setup was +80.6 ps at SS and hold +3.9 ps at FF.

Routed result
=============

The bank at 40% was taken through detailed routing (88 minutes at four threads; 4,906 markers
after the first pass, then 786, 571, 40, 6, 6 and 0), the threshold stage, the final stage,
layout and views. The M4 marker at ``g_sram[1].u_sram.rdata[0]`` is gone: the stacked SRAMs now
stand 0.29 um apart, where the abutting SRAM's blockage, wide metal, stood 48 nm from that pin
against the 72 nm that the deck asks of wide metal.

The first whole sign-off run failed electrical on 18 pins 1 to 41 ps over the 320 ps slew limit
at SS, on long nets that the estimate at global route had passed. The threshold stage now swaps
the drivers of such pins for a faster flavour (``VT_ECO_SLEW``), which left one of them:

.. code-block:: text

   [INFO FLW-0083] u_injector.bit_select\[15\]$_DFFE_PP_ for the slew at _09761_/A: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL.
   [INFO FLW-0081] 10 threshold swaps.
   u_queue.store[13][22]$_DFFE_PP_/SI    320.00  332.21  -12.21 (VIOLATED)

.. list-table:: Routed bank, sign-off's extraction, both modes
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Port registers from their mean (ps)
     - Limit (ps)
     - Mean arrival (ps)
     - Clock-pin slew
   * - SS
     - +82.3
     - +15.3
     - 27.7
     - 47.2
     - 277.1
     -
   * - TT
     - +128.8
     - +9.1
     - 19.9
     - 47.2
     - 203.3
     - 127.1 ps at one pin
   * - FF
     - +155.2
     - +2.3
     - 17.1
     - 47.2
     - 163.7
     -

No port register of 218 lies over the limit in any corner. The final layout has 12,522 cells
before fill and 10.96% SLVT cells. The views for the top's flow give the port registers' mean
arrival as 238.1 ps at SS (273.2 ps in run *Second full pass*), so the top's tree must be
balanced against them again, and the bank's outline is 55.30 um wide, 2.59 um less than at 36%.

One clock pin fails the 60 ps slew limit at TT: ``u_victims.entry_tag[3][8]`` stands at the
south edge, 90 um from the other registers of its clock gate, beside the tracker outputs that
it feeds, and its leaf net runs 145 um. A register placed that far from its gate's other
registers needs a leaf of its own, which the clock stage does not yet give it.

Sign-off
========

``signoff run signoff/rdc_bank.toml -j 4 --out build/signoff_bank`` on the final layout with the
slew swaps, both modes, took 34 minutes and ended in SIGNOFF FAIL (24 passed). lvs, drc (3 of
3), gatesim (24 of 24), bench, mutants, coverage, equiv, power (25.95 mW) and ir (0.25%) pass.
The failing items:

.. code-block:: text

   routing      pending/rules/Metal_Spacing/M4: nothing fails under the pending row: remove the row
   clocks       pending/port_skew/func/*: nothing fails under the pending row: remove the row
   clocks       slew/func/TT and slew/shift/TT: 127.06 ps (at most 60), u_victims.entry_tag[3][8]$_DFFE_PP_/CLK; 1 of 3404 pins over
   electrical   slew/func/SS and slew/shift/SS: 1 pins over; worst u_queue.store[13][22]$_DFFE_PP_/SI 0.3322 ns (at most 0.32)
   record       cell, core and die area, setup slack and wire length differ from the second pass's recorded row

The run was not recorded, so the record check compares with the second pass's row. The
remaining slew pin is the scan input at the end of a long shift hop whose buffer is already of
the fastest flavour; a chain order that also keeps the hops between branches short, or slew
repair to a margin at global route, would remove it.

.. list-table:: Stage times, four threads
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Minutes
   * - synthesis to placement
     - 4.8
   * - clock tree
     - 2.6
   * - global route
     - 7.0
   * - detailed route
     - 88.5
   * - threshold swaps, final, views
     - 3.4
   * - sign-off run
     - 33.7
