================
First full pass
================

Every level was taken from synthesis through the clock tree, global and detailed routing, a
hold ECO on the extracted layout, fill and layout, with the flow's own stages at four to eight
threads. Figures are from the flow's reports unless a sign-off run is named.

Clock tree
==========

The partitions' trees were built with LVT buffers (BUFx4, BUFx8, BUFx12), clock wires estimated
on M5. The tree builder clocks macros on a tree of its own; the memories' clock pins were taken
off the net while the tree was built and then hung two levels above the nearest leaf of the
register tree. In the bank that clocks the SRAMs 190 ps at SS, against 404 ps for the latest
register, which covers the SRAMs' 50 ps input hold without buffers and costs the SRAM inputs
time they had to spare.

The first bank tree left 65 ps at FF between registers behind a synthesis clock gate and those on
the free branch (the ICGx1 adds 72 ps). Hold repair with ``scan_en`` and ``test_mode`` free found
1,639 endpoints, mostly scan inputs between the two kinds of branch, and stopped on its buffer
limit (RSZ-0060) after 2,651 buffers. With the buffer limit at 40% of the cells it closed with
2,815 hold buffers, which took the bank from 11,099 to 14,484 cells. The tracker needed 18.

.. code-block:: text

   [INFO RSZ-0046] Found 1639 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2651 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Bank routing
============

The bank started at 53% on a 48.8 um core. Its logic column between the stacked SRAMs and the
third SRAM was 13 um wide and carries the 768 data pins of the three SRAMs. After the clock tree
and hold repair, global routing did not converge (43 of 50 extra iterations in 10 minutes, then
stopped), and a five-iteration run showed the cause:

.. code-block:: text

   Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2          95523    47980     50.23%        6 /  1 /  2572
   M3         139019   121713     87.55%        1 / 12 / 16770
   M4         106598    31956     29.98%        3 /  1 /   768
   M5          96775    51331     53.04%        1 /  7 /  2540

A 46% start would have widened the column by 2 um only, since the SRAMs take most of the core.
The bank now starts at 36% (57.02 um core, a 19 um column), and global routing ends with no
overflow (M3 at 51.7%). The partitions' own utilization figure misses the 53% start of the plan
for this reason; the tracker starts at 53%.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - Bank, global route
     - Core width
     - Cells
     - Overflow
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - 53% start
     - 48.82 um
     - 14,628
     - 22,650
     - not reached
     - not reached
   * - 36% start
     - 57.02 um
     - 14,610
     - 0
     - -5.7
     - +8.0

Detailed routing
================

Both partitions were routed with the router's own limit of 64 iterations at six to eight
threads. The tracker took 68 minutes (10,412 markers after the first iteration, 1,679, 1,178,
then 4 and 0), the bank 75 minutes, ending its last 30 iterations on one marker beside an SRAM
pin that the router could not clear. Sign-off's routing check finds that marker:

.. code-block:: text

   fail rules/Metal_Spacing/M4: 1 in routing/violations.txt: g_sram[1].u_sram.rdata[0] and
   inst:g_sram[0].u_sram.u_macro at 17.140 87.576 um

Hold ECO
========

The ECO stage reads the routed layout with its extraction at both corners, repairs setup in
the ``func`` mode and hold with a 6 ps margin, and routes incrementally. Its repairs were small
(bank 4 hold buffers, tracker 7), but the incremental detailed route did not converge: the bank
stood at 218, 207 and 207 markers after three iterations and the tracker at 734 after one, 40
minutes in. Both were stopped, and the final layouts are the routed ones. The ECO stays in the
flow as an optional stage and now leaves the routing alone when its repairs change no cell.

The first final report read the extraction without ``-corner``, which annotates one corner
only, and showed the tracker's hold at FF as -14.6 ps. With both corners annotated it is
+2.3 ps, which sign-off's own extraction confirms (+1.5 ps).

Partition sign-off runs
=======================

``signoff run signoff/LEVEL.toml -j 3 --record`` on the final layouts. The checks that failed:

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Level
     - Check
     - Figure and cause
   * - rdc_bank
     - slack
     - hold -1.1 ps at FF in ``func`` and ``shift``, two scan inputs (``trk_tag[16]`` to
       ``u_victims.entry_tag[1][3]/SI``), left by the ECO that did not converge
   * - rdc_bank
     - routing
     - one M4 spacing marker at an SRAM pin, left by the router
   * - rdc_bank
     - clocks
     - port-register skew 56.8 ps at SS against 47.2 ps (5% of the period); 120 of 210 port
       registers lie over it. The port registers are spread over the bank's 174 um height and
       the tree does not group them
   * - rdc_tracker
     - slack
     - setup -2.2 ps at SS, ``trk_valid[0]`` to ``stat_busy``, the path named at placement
   * - both
     - structure
     - fixed status bits and the unused ``test_mode`` port were not yet listed; listed since

The bank's run (``SIGNOFF FAIL rdc_bank``: 23 passed, failed structure, routing, slack and
clocks) passed gatesim (24 of 24), drc, lvs, power (25.9 mW), ir, coverage and mutants; its
setup slack is +13.2 ps. The failing items of its report.json:

.. code-block:: text

   structure fail
       constant_output fail 1 constant outputs not listed under [[allow]] what = "constant_output": rsp_status[1]
       unread_input fail 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   routing fail
       rules/Metal_Spacing/M4 fail 1 in build/signoff/rdc_bank/routing/violations.txt: g_sram[1].u_sram.rdata[0] and inst:g_sram[0].u_sram.u_macro at 17.140 87.576 um
   slack fail
       hold/func/FF fail -0.001059 ns (at least 0), trk_tag[16]$_DFFE_PP_/QN to u_victims.entry_tag[1][3]$_DFFE_PP_/SI; 2 of 7229 endpoints miss, by 0.001444 ns in all
       hold/shift/FF fail -0.001059 ns (at least 0), trk_tag[16]$_DFFE_PP_/QN to u_victims.entry_tag[1][3]$_DFFE_PP_/SI; 2 of 7229 endpoints miss, by 0.001444 ns in all
   clocks fail
       port_skew/func/SS/clk fail 0.056774 ns (at most 0.04715), in_request[13]$_DFF_P_/CLK at 0.3547, mean 0.298; 120 of 210 port registers over
       port_skew/func/TT/clk fail 0.052849 ns (at most 0.04715), in_request[13]$_DFF_P_/CLK at 0.2712, mean 0.2183; 87 of 210 port registers over
       port_skew/func/FF/clk fail 0.04905 ns (at most 0.04715), in_request[13]$_DFF_P_/CLK at 0.2245, mean 0.1755; 35 of 210 port registers over

Structure passes on both partitions since the allowances were listed (``--only structure``).

Top
===

The top was placed and given its tree against the partitions' views written from their routed
layouts (the bank's from the routed database before fill, whose LEF is the final one byte for
byte), so that it could start while the partitions were filled and checked. Its first tree,
against views from global route, showed two things. The tree delays the top's registers by a
chain of 22 buffers (about 500 ps at SS) to meet the partitions' insertion delay behind the root
gates, so the top's registers sit at 780 to 980 ps. And the resets' bound, which ignores clock
latency, was counted from the mean arrival at those registers and failed by 48.8 ps; the resets
now take their input delay from the clock source.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - Top stage
     - Cells (own)
     - Overflow
     - Setup WNS (ps)
     - Hold WNS (ps)
     - SLVT
   * - placement
     - 7,331
     - n/a
     - +90.3
     - -258.6
     - 10.2%
   * - clock tree
     - 12,285
     - n/a
     - -6.5
     - -0.1
     - 6.7%
   * - global route
     - 12,559
     - 0
     - +0.1
     - +7.3
     - 6.7%
   * - final, extracted
     - 12,559 and fill
     - 0
     - -14.3
     - -27.6 (FF), -49.3 (SS)
     - 2.1% with fill

Hold repair at the tree inserted 4,230 buffers for 1,400 endpoints, most of them the sensor's
configuration pins (0.3 ns hold) and the port registers' inputs, whose budgets take no credit
for the sender. Detailed routing of the top took 62 minutes at eight threads. The extracted
hold misses at the final stage were not repaired: the ECO stage did not converge on the
partitions and there was no time for it here.

Top sign-off and flat timing
============================

``signoff run signoff/rdc_top.toml -j 10 --record`` on the final top. Among the checks that had
finished when this record was written, structure (fixed fields not yet listed), crossings (a
shift-mode entry that matches nothing, since removed; ``--only crossings`` passes), electrical
(7 pins over the slew limit at SS), slack and clocks failed:

.. code-block:: text

   fail setup/func/SS: -0.005012 ns, mc_rsp_data[8] to u_east_port.tracker_rsp_data[8]; 3 endpoints
   fail hold/func/SS: -0.049265 ns, u_bank3/rsp_txn[5] to u_west_port.u_merge.gen_source[3].word[5]/D; 88 endpoints
   fail hold/func/FF: -0.027562 ns, u_bank3/rsp_txn[0] to u_west_port.u_merge.gen_source[3].word[0]/D; 146 endpoints
   fail port_skew/func/SS/clk: 0.11179 ns (at most 0.04715), u_reset_ctrl.u_rst_sync.stage1 at 0.6184, mean 0.7302

Later in the same run, bench (16 of 16), gatesim (24 of 24), routing, power, coverage and
mutants passed, lvs passed (7 of 7, metal traced to the cells' pins), and ir failed: the static drop reaches 3.71% on VDD at the tracker and 8.48% on
VSS at a cell on the north edge, against the top's 2%.

.. code-block:: text

   fail drop/VDD: 3.7089 % (at most 2), 26 mV at u_tracker (387.912, 95.592)
   fail drop/VSS: 8.4789 % (at most 2), 59.4 mV at wire3233 (170.424, 184.14)

The run's drc, levels and record checks had not finished when this record was written. The
same layout was run whole once more at the start of the second pass (``-j 4``, its own
``--out``, the configuration of the end of the first pass): drc passed (3 of 3, 172 windows; the run took
2.8 hours at four cores, most of it in drc), levels failed because the partitions' runs had failed, and record failed
because ``runs/signoff.csv`` had no row for the top yet.

.. code-block:: text

   SIGNOFF FAIL rdc_top (not signed off): 23 passed; failed: levels, record; open: structure,
   ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Flat timing in sta (``scripts/flat_timing.tcl``, the three final netlists and each partition's
extraction by ``-path``) gives setup +30.0 ps at SS and +173.8 ps at FF in ``func``, but hold
-163.5 ps at SS and -121.8 ps at FF, from bank 3's response outputs into the west port's merge
registers. The partitions' registers sit 152 to 203 ps before the top's port registers at SS.
The cause is the partition views: write_timing_model gives each partition's ``clk`` pin the
wire to its root buffer as one 16 fF load, which slows the root gate's output in the top's
timing and overstates its latency to the partitions (about 535 ps through the view against
about 410 ps flat), so the top's tree delayed its own registers too far. A buffer at each
partition's clock pin, so that the view sees one buffer's input, is the next change. The
flat figures count the port budgets from the mean over every register, memories aside, since
plain sta has no database to tell the partitions' registers from the top's; sign-off's top run,
which times the partitions by their views, shows the same hold paths at -49.3 ps.

The project's other checks: SLVT share 11.08% of all placed cells (pass); utilization at the
floorplan bank 36.19% and tracker 53.41% (fails on the bank); partition clock levels 44 to 81 ps
before the port registers at SS (fails the 30 ps bound). Not run on the final layouts: idle
power, the IR split and the top's scan shift.

CI
==

A run of ``.ci/run`` on a clean checkout (commit 8d18b12) passed all 14 steps in about 45
minutes: mutants 738 s, coverage 625 s, the bank's flow through global placement 212 s, its
scan shift 49 s, the four-state checks 47 s.
