===========
Top rebuild
===========

The top was rebuilt on the new partitions: the bank at its 40% start (outline 55.30 by 174.96 um)
and the tracker at 56 entries. The top's flow had been redesigned on the 32-entry partitions (port
registers beside their pins, a repeater plan, port registers and root gates on branches of their
own, the SDC read again at global route); this record covers its runs on the new partitions.

Views
=====

Runs 1 to 3 used provisional views: the bank's from its previous routed layout at 40%, and the
tracker's at 53% (outline 54.00 um wide) from its global-route database with estimated wires,
LEF and Liberty only. The die was then 444.53 by 191.16 um. The last run used the bank's final,
signed-off views and a tracker at 45% (outline 62.64 um wide), whose detailed route at 53% had
not converged. Its views again come from its global-route database, with no GDS, netlist or
extraction, so the die is 461.81 by 191.16 um (88,279 um2) and the top's GDS can't be written.

.. list-table:: Port registers' mean clock arrival in the views for the top's flow (ps)
   :header-rows: 1

   * - View
     - SS
     - FF
   * - bank, 32-entry pass
     - 273.2
     - n/a
   * - tracker, 32 entries
     - 247.3
     - 152.6
   * - bank at 40%, provisional
     - 238.1
     - 150.4
   * - tracker at 53%, provisional
     - 272.9
     - 183.6
   * - bank at 40%, final
     - 234.5
     - 147.4
   * - tracker at 45%, provisional
     - 266.8
     - 175.6

The tracker's latency falls by a third from SS to FF and the top's tree by two fifths, so against
the top's registers the tracker comes 12 to 20 ps later at FF than at SS in the runs below.

Every run below used seven threads (``make -f flow/stages.mk LEVEL=rdc_top NUM_CORES=7 groute``)
and the figures come from the stage reports and from a session on the stage's database with
the global-route estimate. Skew figures are the port registers' largest distance from their
mean arrival; partition figures are the pin arrival plus the view's latency against the mean
of the top's port registers.

Run 1: the redesign as it stood
===============================

Global placement set 770 port registers, buffers and inverters beside their pins, and placement
planned 120 repeaters. The tree stage stopped after four rounds with the tracker 32.0 ps late at
SS and 37.4 ps at FF on a trunk of one buffer:

.. code-block:: text

   round 3: the top's registers at 408.7/246.0 ps at SS/FF, root delay 2, trunks 10 10 11 14 10 10 2 3 3 2 1;
   branches against them: west +0.5/-1.4, ... u_bank3 -1.1/-0.4, u_tracker +32.0/+37.4 ps.

The test for a partition too late for its shortest trunk compared the remaining error with half
that trunk's own step, and a one-buffer trunk's step holds its whole 180 um wire, so the tree's
root was not delayed further. Two port registers, ``u_west_port.u_merge.gen_source[4].word[1]``
and ``word[29]``, stayed behind a clock gate that also clocks 30 other registers:

.. code-block:: text

   [INFO FLW-0080] 2 port registers stay behind u_west_port.u_merge.gen_source\[4\].u_gate.u_cell,
   which clocks other registers too.

On the global-route estimate they were 84.9 ps after the mean of the 268 port registers at SS
(92.3 ps at FF), while every other port register lay within 25 ps. Global route ended with no
overflow but func setup -95.2 ps at SS and hold -82.5 ps at FF.

Run 2: gates with their registers, root delay by the root's step
================================================================

A clock gate in front of port registers now goes to their branch with every register that it
clocks (the two registers are scan-chain ends, so the gate and its 30 other registers joined the
south edge's branch), and a partition late on a one-buffer trunk delays the top's root once it is
more than half a root buffer late. The tree stage balanced every branch within 6.5 ps at SS and
13.2 ps at FF, the tracker at +7.7/+19.5 ps, with the root delayed by four buffers. On the
global-route estimate:

.. code-block:: text

   PORT slow registers 268 mean 467.0 worst +23.7 at u_west_port.u_merge.gen_source[4].word[29]
   PORT fast registers 268 mean 280.7 worst +16.5 at u_west_port.u_merge.gen_source[4].word[29]
   PARTITION u_bank0 slow ... against top port mean -19.5     fast -11.0
   PARTITION u_tracker slow ... against top port mean +14.4   fast +34.8

The global-route estimate reads every clock later than the tree stage's: the top's own registers
by 51 ps at SS and 40 ps at FF, the port registers at the ends of the long trunks by 32 and 15 ps,
the partitions' short trunks least. The trunks route on M4 and M5 (guides of
``branch_clock_west_*``), not on M6 and M7 where the tree stage estimates them. The run that
routed the 32-entry top found the tree stage's M7 estimate within 5 ps of the extraction for the
port registers, so the global-route estimate, on which the stage's repairs work, is the outlier.
Global route ended with no overflow, func setup -6.3 ps at SS and hold -62.2 ps at FF; the hold
repair stopped with 610 endpoints found and 63 buffers added (RSZ-0064), the worst on scan inputs
of registers behind the tree builder's gated branches in the west strip, whose leaf nets from
the hub read up to 124 ps at FF.

The slew check passed over the partitions' input pins, which carry no limit in their views:
``u_tracker/trk_tag[40]`` and 9 more tracker inputs read 684 to 887 ps at SS. Each is driven by a
BUFx3 that global placement's repair set in the hub, 148 um west and 66 um south of the pin, over
wires that global routing took on M2 and M3. The repeater plan had measured 148 um, under its
150 um spacing.

Run 3: the repeater plan counts the climb
=========================================

The plan now adds the climb from the driver's row to the sinks' mean row to the first stretch
of wire: 219 repeaters where there were 120. The tree stage delayed the root by five buffers and
set the tracker at -14.5/+6.0 ps (the mean of SS and FF now decides), the banks within 7.5 ps and
every port branch within 13.3 ps, with func setup +4.3 ps at SS and hold +6.6 ps at FF (1,730
hold buffers).

A first global route of this run was given clock routing from M6 up (``MIN_CLK_ROUTING_LAYER``)
to keep the trunks where they are estimated. It had not left extra iteration 30 of 50 after 23
minutes (run 2 needed 11), and was stopped; the setting was dropped. With clocks from M4 up,
global routing needed 19 extra iterations and ended with no overflow (M2 10.8%, M3 10.6%, M6 9.4%,
M7 1.7%, 301,918 um of wire). The stage was stopped in its slew repair when the final views
arrived, so its timing and the tracker inputs' slew after the change were not measured.

Run 4: the bank's final views, the tracker at 45%
=================================================

The whole flow ran from the floorplan at the level's eight threads
(``make -f flow/stages.mk LEVEL=rdc_top NUM_CORES=8 final``). Global placement moved 767 port
registers, buffers and inverters, and placement planned 191 repeaters. The tree stage took three
gates with 31, 31 and 66 other registers onto south branches (``u_west_port.u_merge.gen_source[4]``,
its FIFO's entry 3, and ``u_west_port.u_skid``'s entry 1, the last two being the gated branches
that had carried run 2's hold misses), delayed the root by five buffers, and ended with every
branch within 10.8 ps of the top's registers at SS and 13.9 ps at FF:

.. code-block:: text

   round 6: the top's registers at 442.7/267.2 ps at SS/FF, root delay 5, trunks 11 11 12 16 11 11 10 10 10 4 4 4 4 1;
   branches against them: west -2.9/-4.9, east +0.1/-3.4, north -3.2/-5.1, south -0.5/-5.2,
   west_gated1 -1.3/-7.1, north_gated2 +1.5/-5.2, south_gated3 -8.6/-13.5, south_gated4 -6.0/-11.8,
   south_gated5 +9.6/-0.6, u_bank0 +9.5/+3.9, u_bank1 -1.9/-4.0, u_bank2 -2.6/-4.4, u_bank3 +10.0/+3.8,
   u_tracker +1.5/+13.9 ps.

The stage closed with func setup +12.1 ps at SS and hold +6.2 ps at FF (1,404 hold buffers).
Global route needed 27 extra iterations and ended with no overflow (M2 11.0%, M3 11.1%, M6 8.1%,
M7 1.6%, 314,158 um). Its repairs found 232 slew violations (331 buffers), 42 setup endpoints and
501 hold endpoints (343 buffers, the repair ending at +8.0 ps), but the stage's closing estimate
after the incremental route reads func setup -440.9 ps at SS and hold -25.2 ps at FF:

.. code-block:: text

   u_west_port.u_merge.flight_valid[2] -> u_west_port.u_merge.present_word[7]/D
     _07709_/Y (OA21x2)        64.08 fF  slew  271.9 ps
     wire3461/Y (BUFx24)       77.50 fF  delay 337.7 ps
     present_word[7]/D                   slew 1163.3 ps, delay 386.4 ps       slack -440.89
   u_west_port.u_merge.gen_source[3].u_fifo.nonempty -> present_word[12]/D
     wire5986/Y (BUFx16f)      53.17 fF  delay 352.0 ps                       slack -386.85

Both end at response registers that global placement's wrapper set beside the west pins after
the placer had put them near the merge logic, so each input now crosses the die on a long net
that repair buffers for slew only. Where global routing takes such a net on M2 and M3, a 50 fF
stretch costs 350 ps.

Detailed routing of run 4 started at eight threads. Its iteration 0 ended after 40 minutes with
5,071 markers, iteration 1 after 43 more with 454, and the stage was stopped in iteration 2 when
the session's time ran out, so no routed layout, extraction, ECO or final database of this run
exists.

.. code-block:: text

   iteration 0:
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing        8     94      0    195      0    121      0     57      0     42      0     18
   Short                0    346     19     90      7    126     25     74     20    180      5     37
   [INFO DRT-0199]   Number of violations = 5071.
   iteration 1:
   [INFO DRT-0199]   Number of violations = 454.

.. image:: top_rebuild_groute.png

Run 4's global-route database: the west strip, B0, B1, the sensor in the hub, B2, B3, the
tracker at 45% and the east strip, 461.81 by 191.16 um.

Runs 5 to 8: registers held in place
====================================

These runs used the bank's final views and the tracker's provisional views at 45%, written again
from the 56-entry tracker's global-route database of the same netlist, at eight threads
(``make -f flow/stages.mk LEVEL=rdc_top NUM_CORES=8 groute``).

Run 5 held the port registers, with the buffers and inverters between them and their pins,
beside the pins through global placement (664 cells set FIRM before the placer and released
after it), so that the timing-driven placer puts their logic where they stand. Placement read
func setup +50.2 ps, the tree stage +2.9 ps with hold +7.1 ps, and global route -95.5 ps at SS
(TNS -1,477 ps) with hold +7.5 ps, where run 4 read -440.9 ps. The worst paths start at
``u_west_port.u_merge.confirm_valid``, a top register at the west edge beside the response port
registers, which the tree builder clocked 80 ps after the mean through a leaf at the end of a
150 um net:

.. code-block:: text

   max_length4303/Y (BUFx16f)  26.5 fF             473.2
   clkbuf_leaf_56/Y (BUFx8)     10.1 fF   69.3 ps   542.5   confirm_valid/CLK  (tree stage)
   confirm_valid -> gen_source[4].u_fifo.gen_entry[3].u_gate/ENA           slack  -95.46
   confirm_valid -> u_west_port.u_merge.present_word[8]/D                  slack  -70.29

On the global-route estimate the tree builder's 1,732 registers arrived at a mean of 520.6 ps at
SS, most of them between 480 and 580 ps, and the port registers of the west, east and north
edges at 529.7, 529.9 and 520.1 ps, so the branches stayed balanced against the tree.

Run 6 put the top registers within 20 um of a port register on its branch (76 registers, the
north edge's tree grew from 35 to 109). The tree stage read func setup -0.6 ps and hold +6.5 ps,
but global route read -386.7 ps and hold -19.5 ps. A leaf of the builder's tree now ended a net
that global routing took from the channel between banks 0 and 1 up to the north strip and back
down the west strip, about 250 um on M2 to M5 where the tree stage had estimated 67 um:

.. code-block:: text

   max_length4304/Y (BUFx16f)  56.3 fF             480.9   at (152.8, 99.4) um
   clkbuf_leaf_41/Y (BUFx8)     5.9 fF  351.4 ps   832.3   at (86.1, 98.8) um
   u_west_port.u_merge.flight_valid[4] -> gen_source[4]...gen_entry[3].u_gate/ENA   slack -386.70

The stage's repairs had moved 313 of the 545 clock drivers by up to 2 um in legalization, so
their nets went back to the router after the hold buffers had filled the channels. In run 7 the
first global route read the tree's mean at 551.8 ps with only three registers more than 50 ps
from it, so the detour came from the incremental routes; the run was stopped.

Run 8 moved such outliers to an on-time leaf of the builder's tree within 50 um after the first
global route (none qualified on this tree), and held every register and clock-tree cell in place
through the repairs (2,544 cells FIRM). Setup repair ended at +0.5 ps, hold repair needed 64
buffers where run 6 needed 723, and the stage closed at func setup -76.6 ps at SS on one endpoint
(TNS -76.6 ps) and hold +1.9 ps at FF, in 1,486 s. The endpoint is the enable of a clock gate in
front of south-edge port registers, which stands at the head of their branch, 185 ps earlier
than the port register ``u_west_port.u_merge.ready_pin`` that starts the path.

Run 8 then went on to detailed routing at eight threads, which ended with no marker left after
93.5 minutes (4,439 markers after the first pass, then 499, 385, 3 and 0). On the extraction,
after the threshold swaps, the flow's report reads func setup +33.2 ps at SS and hold -3.8 ps
at FF on one endpoint, which the routed ECO is to repair. This layout stands on the tracker's
provisional views, so it is not the one to sign off.

.. image:: top_rebuild_route.png

Run 8's routed layout, 461.81 by 191.16 um.

Run 9: the partitions' final views
==================================

Run 9 built the top from synthesis on the bank's final views and the routed 56-entry tracker's
views (threshold stage of its recorded run), at eight threads. The tree stage balanced every
branch within 15 ps of the top's registers (406.1 ps at SS, 244.4 ps at FF on its estimate).

Global route first stopped in its repairs with ``EST-0104 inconsistent parasitics state``. Three
tree outliers had been moved to other leaves between an estimate and the first slew repair, and
the estimator refuses a repair while it holds edits that it has not re-estimated. The outliers
now move after that repair. The stage then closed with no overflow (M2 10.0%, M3 8.6%), func
setup +0.9 ps at SS and hold +6.5 ps at FF, with 223 slew and 274 hold buffers, in 22 minutes.
On the routing estimate the top's registers arrived at 486.8 ps at SS, 80 ps later than the tree
stage had estimated, the lengthening that design review row K4 describes.

Detailed routing left no marker after five passes in 85 minutes (4,404, 577, 262, 18, then 0;
peak 25.2 GB). On the extraction the threshold stage found hold -4.0 ps at FF (TNS -24.1 ps) on
paths that include one ending at the output ``reg_rdata[6]``, which its first start could not
name as a pin; it now takes ports as well. After its swaps the flow's report reads func setup
+35.8 ps at SS and hold +2.2 ps at FF. The final layout is the threshold stage's: the routed
ECO routes the whole die again (record *Tracker at 56 entries*), and the top's hold and port
registers need none of it.

.. image:: top_run9_final.png

Run 9's final layout, 461.81 by 191.16 um: the west strip, banks 0 and 1, the sensor, banks 2
and 3, the tracker and the east strip.

A routed ECO of run 9 was tried on a copy of its build, with the new move of clock leaf buffers
that stand more than 40 um from their registers and miss 55 ps of slew there. It moved four
leaves (the sensor clock's two worst, 97.5 and 80.5 um, and two gated leaves of the west port),
added 9 slew and 41 hold buffers, and routed again over the whole die: 286 markers after the
first pass, then 5, 5 and 0, in 85 minutes (peak 27.2 GB). Sign-off's timing groups on its final
layout (``--only electrical,clocks,slack``) found the sensor clock's 367 ps gone, but hold
-8.9 ps at FF on six west-port endpoints, eight slew pins at SS led by the tracker's inputs
``trk_set[16]`` (503 ps) and ``trk_tag[57]`` (479 ps) on routes that the ECO lengthened, and 18
clock pins over 60 ps at TT (the sensor clock's unmoved leaf at 204 ps). That layout is
therefore not used.

Run 9's whole sign-off run, both modes (``signoff run signoff/rdc_top.toml -j 4``, 2 h 56 min,
its DRC alone 2 h 55 min in 188 windows), on the threshold stage's layout:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 13 pins over; worst u_sens_if.snap_hold[12]$_SDFFE_PN0P_/CLK 0.3673 ns
   FAIL  clocks       14 of 17 items passed
         fail slew/func/TT: 362.33 ps (at most 60), u_sens_if.snap_hold[12]$_SDFFE_PN0P_/CLK;
              55 of 1999 pins over
         fail pending/port_skew/*: nothing fails under the pending row rdc_top:clocks:port_skew/*
   FAIL  levels       0 of 2 items passed
         fail rdc_bank: no run of its own has judged this GDS
   FAIL  record       17 of 21 items passed
   SIGNOFF FAIL rdc_top (not signed off): 25 passed; failed: clocks, levels, goals, record;
         open: electrical

The levels item for the bank failed because the bank's own whole run was under way at the same
time and had emptied its folder (``build/signoff/rdc_bank``) when the top's run read it: a later
``signoff run signoff/rdc_top.toml --only levels`` on the same build, with the bank's finished
run in place, passed the bank (the tracker's item fails on its own run's FAIL). A level's run
and the top's must not overlap.

Setup was +35.8 ps at SS and hold +2.3 ps at FF in both modes. Port skew, DRC, LVS, power
(141.8 mW), IR, bench, gate-level simulation, coverage and the mutant draw passed. The goals
group failed on the die area (88,279 um2 against 82,000), whose pending row stands. The port-skew
row and the clock-level row have been removed, and the clock-pin slew added to pending. The
figures were recorded afterwards in a run of the groups that give them
(``--only size,design,slack,exceptions,routing,bench,power --record``).


Flat timing over both levels, with each partition's own extraction joined at its pins
(``make figure-flat_timing figure-clock_levels`` on the sign-off runs of every level):

.. list-table::
   :header-rows: 1

   * - Figure
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - setup slack (ps)
     - +5.2
     - +225.0
     - +141.7
     - +225.0
   * - hold slack (ps)
     - +4.7
     - -14.8
     - +6.0
     - -1.8
   * - top's port registers from their mean (ps)
     - 28.1
     - 19.1
     - 28.1
     - 19.1
   * - partitions' port registers from the top's (ps)
     - -22.3 to +13.0
     - -19.4 to +14.3
     - -22.3 to +13.0
     - -19.4 to +14.3

The hold miss is a scan input of the top, ``scan_in[34]``, through two hold buffers in the
tracker to the scan input of a response FIFO flop, whose clock arrives 281 ps after the root
at FF against the 227 ps of the top register that the port's budget names. The sign-off run,
which times the tracker by its view, passes hold there. Clock levels, which add each partition's view latency to the
top's extraction, pass: every partition's port registers within 18.6 ps of the top's at SS and
20.2 ps at FF, against 30. Of the
drivers in the joined netlist, 1,905 carry no extracted parasitics, none of them with a load.

Run 10 trial: clock leaves at the tree stage
============================================

Run 10 started from run 9's placed database (the same final partition views) with two changes at
the tree stage, at eight threads, in a build of its own:

* A clock leaf that the tree builder leaves more than 25 um from the centre of its registers
  moves there, with its dummy loads (``clock_leaves.tcl``, ``CTS_LEAF_REACH``). A first start moved
  leaves without their dummy loads, which left two of the sensor clock's leaves tied to a dummy
  load at the old place; it was stopped in global routing.
* A port register more than twice the trunk's reach from the one before it along its edge, in x
  and y together, starts a leaf of its own. Three west-port registers at the south edge had hung
  66 um and more from the leaves of their gated branches.

.. code-block:: text

   FLW-0097 clkbuf_2_3__f__05734_ moves 89.408 um to the centre of its 8 sinks.
   FLW-0097 clkbuf_2_1__f__05734_ moves 30.556 um to the centre of its 12 sinks.
   FLW-0097 clkbuf_2_1_0_u_west_port.u_merge.gen_source\[1\].flight_clk moves 68.632 um ...
   FLW-0097 clkbuf_3_3__f_sens_ref_clk_regs moves 96.466 um to the centre of its 10 sinks.
   FLW-0097 clkbuf_3_2__f_sens_ref_clk_regs moves 75.069 um to the centre of its 8 sinks.
   FLW-0097 clkbuf_3_1__f_sens_ref_clk_regs moves 79.211 um to the centre of its 7 sinks.
   FLW-0097 clkbuf_3_0__f_sens_ref_clk_regs moves 64.147 um to the centre of its 6 sinks.
   FLW-0078 32 port registers on the south_gated3 edge under 4 leaves.
   FLW-0078 32 port registers on the south_gated4 edge under 4 leaves.
   FLW-0078 67 port registers on the south_gated5 edge under 8 leaves.

Run 9 had 3, 3 and 6 leaves on those three branches. The tree stage ended at func setup +1.1 ps
at SS and hold +6.8 ps at FF, as run 9 did. Global route closed with no overflow, setup +5.0 ps
and hold -1.9 ps on one endpoint after 911 hold buffers (274 in run 9). The worst hold path
before that repair (-96.8 ps, against -60.7 ps in run 9) ended at the scan input of
``u_west_port.u_merge.confirm_word[26]``; on the tree stage's estimate its launch register, on a
new south-gated port leaf, is clocked at 214 ps at FF and the capture register, on the moved
gated leaf of ``_05734_``, at 270 ps: a scan path across branches that the tree builder balances
apart. Clock pins over 60 ps at TT, counted on the placement estimate with the typical libraries
(a probe of this run, not sign-off's count): 53 in run 9's global route, 5 here.

Detailed routing left no marker after eight passes in 90 minutes (2,935, 366, 217, 5, 5, 3, 3,
0), beside the tracker's ECO route. After the threshold swaps the flow's report reads func setup
+56.1 ps at SS and hold +1.5 ps at FF. Sign-off's timing groups on that layout
(``--only electrical,clocks,slack``, both modes):

.. code-block:: text

   PASS  slack        30 of 30 items passed            setup +20.6 ps, hold +2.1 ps
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst u_tracker/trk_set[21] 0.337 ns,
              wire6829/A 0.3367 ns (at most 0.32)
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 97.81 ps (at most 60), u_sens_if.u_snap_sync.stage1$_DFF_P_/CLK;
              3 of 1999 pins over

Port skew passed. Clock-pin slew at TT fell from 55 pins (362 ps) to 3, and slew at SS from 13
pins to 2. The three clock pins left: the first stage of the sensor's snapshot synchronizer, on
a clock leaf whose other six registers stand 64 um away (global route's outlier move found no
leaf in reach), and two ``confirm_word`` registers on a gated leaf whose seven registers are
spread 110 um along the west strip. Both are leaves whose registers lie apart, which a move of
the leaf cannot mend; splitting such a leaf at the tree stage would. The two slew pins are a
tracker input net and its repeater. Run 10 stands on the tracker's recorded views, so it is a
trial of the tree stage and not the top's layout to sign off; its whole sign-off run was not
made.

.. image:: top_run10_final.png

Run 10's final layout, 461.81 by 191.16 um.

A further trial on the same placement also gave registers that stand more than 25 um from their
leaf, after the moves, a copy of that leaf's buffer beside them on the same parent net (eleven
such leaves, among them the snapshot synchronizer's and the spread ``confirm_word`` leaf), and
counted inverters as dummy loads too. Its global route read hold -133.9 ps at FF before repair,
at ``confirm_word[26]``'s scan input again, and the repair stopped at -41.3 ps (RSZ-0064) after
79 buffers, setup +3.1 ps: the copies clock their registers earlier than the leaves they left,
across branches that nothing balances. It was stopped there and is not in the flow; such
registers need a leaf balanced to the branch they join.

Run 11: partition views with on-chip variation
==============================================

Flat timing on run 9 missed hold by 14.8 ps at FF on ``scan_in[34]`` into a tracker scan input,
where the sign-off run, which times the tracker by its view, passed. The tracker's fast view,
written once with the SDC's timing derates (0.95 early, 1.05 late, on cells and nets; 0.90 and
1.10 on the register files) and once with none, came out identical to the byte, while the same
sessions read the port registers' mean clock arrival as 139.211 and 139.050 ps: the derates were
in force, and ``write_timing_model`` leaves them out. The top's SDC derates the view's delays
(clock-to-output) like any cell's, but not its setup and hold checks, so every check of a
partition input read the partition's own clock and data paths without on-chip variation. In the
tracker's own run the derates cost ``scan_in[3]`` 17.4 ps of hold slack (42.8 against 25.4 ps),
with its input budget referred to a port register's clock.

Each view's input checks now take what the derates cost that input's worst slack, with the
input at the edge of its related clock (``view_derate.tcl``, from ``abstract.tcl``). On the final
layouts of the bank and of the tracker's routed ECO:

.. list-table:: Shift of the views' input checks (ps, median over inputs, scan enable left out)
   :header-rows: 1

   * - View
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - bank
     - +17.9
     - +17.5
     - +10.6
     - +10.9
   * - tracker
     - +18.2
     - +16.0
     - +10.4
     - +9.5

The largest hold shift is 24.1 ps at SS and 13.4 ps at FF, on the tracker's ``mc_ready``. The
scan enable's setup check moves by up to 110.2 ps at SS, through its fan-out tree. The tracker's
scan inputs' hold checks at FF move by 8.8 to 10.7 ps.

Run 11 was built from floorplan to final at eight threads, in a build of its own, on these views
of the bank's final layout and of the tracker's routed ECO, with the tree stage of run 10.

.. code-block:: text

   tree stage     func setup +2.4 ps at SS, hold +7.0 ps at FF; 7 leaves moved; 1,989 hold buffers
   global route   241 buffers in 183 nets for slew; setup +0.5 ps; hold -26.2 ps after 108 hold
                  buffers (RSZ-0064), on u_west_port.u_merge.confirm_word[29]'s scan input
   detailed route 0 markers after five passes in 85 min (4,222, 479, 260, 9, 0)
   threshold swaps func setup +30.1 ps at SS, hold -8.0 ps at FF (scan_in[49] into
                  u_sens_if.sensor_cfg[0]'s scan input); 11,981 cells before fill

Run 10's tree stage put 1,351 hold buffers in and global route 911 more; here the tree stage put
1,989 in, for the partitions' inputs, and global route's repair stopped after 108 on a scan path
into ``confirm_word[29]``, whose gate ``_10291_`` hangs 95.7 um from its leaf buffer
``clkbuf_leaf_7_clk`` (104 ps on the routing estimate). The threshold swaps mended that path
(+1.7 ps) and left the sensor clock's scan input.

The tracker's slew round then gave its final layout. Its views, written as above, replaced the
routed ECO's in run 11's build, the top's layout was merged again with the tracker's final GDS,
and sign-off's timing groups ran on that (``--only electrical,clocks,slack``, both modes):

.. code-block:: text

   FAIL  slack        28 of 30 items passed
         fail hold/func/FF: -0.007755 ns (at least 0), scan_in[42] to u_tracker/scan_in[10];
              10 of 4719 endpoints miss, by 0.04112 ns in all
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_tracker/trk_tag[55] 0.3238 ns (at most 0.32)
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 91.374 ps (at most 60),
              u_west_port.u_merge.gen_source[1].word[25]$_DFF_P_/CLK; 1 of 1999 pins over

Setup reads +26.7 ps. Flat timing over the same layouts (``scripts/flat_timing.tcl`` on the
sign-off folders of the three levels) reads hold -11.9 ps at FF in func mode and -4.4 ps in
shift, on ``scan_in[42]`` into the tracker's writeback table, where sign-off's run on the views
reads -7.8 ps: the two now differ by 4.1 ps on that path, against 14.8 ps and more before. Flat
setup is +4.9 ps at SS, on a path inside the tracker that the tracker's own run times, and the
top's port registers stand up to 30.7 ps from their mean at SS, against the project's 30 ps.

The top's routed ECO (``eco.tcl``, ``eco_route.sh``) then ran on that build, on the threshold
stage's database and the routed stage's extraction, at eight threads:

.. code-block:: text

   RSZ-0038 Inserted 5 buffers in 6 nets.
   RSZ-0046 Found 24 endpoints with hold violations.
   RSZ-0032 Inserted 30 hold buffers.
   FLW-0096 70 nets to route again.

Its detailed route left no marker after four passes in 78 minutes (438, 247, 247, 0). The flow's
report reads func setup +6.1 ps at SS and hold -8.0 ps at FF, the latter on ``scan_in[49]`` into
the sensor clock's chain with the test controls free and the flow's own port budgets; sign-off,
with each mode's budgets, passes hold there.
The top's final layout is now the routed ECO's (``FINAL_SOURCE``). Sign-off's timing groups and
the levels check on it (``--only electrical,clocks,slack,levels``, both modes):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row rdc_top:electrical:slew/*: remove the row
   PASS  slack        30 of 30 items passed
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 91.371 ps (at most 60),
              u_west_port.u_merge.gen_source[1].word[25]$_DFF_P_/CLK; 1 of 1999 pins over
   FAIL  levels       2 of 3 items passed
         fail pending/rdc_tracker: nothing fails under the pending row rdc_top:levels:rdc_tracker: remove the row
   figures: period_ns=0.943 setup_slack_ns=0.006086 hold_slack_ns=0.00605

Setup is +6.1 ps and hold +6.05 ps, slew passes at every corner, and the levels check passes
both partitions on their whole runs (the bank's, and the tracker's SIGNOFF PASS of its slew
round), so the pending rows for slew and for the tracker's level are gone. One clock pin at TT
stays over 60 ps: ``gen_source[1].word[25]`` stands 59 um east of its leaf buffer and of the
leaf's other eleven registers, and no stage moves a register between leaves by distance.

Flat timing and clock levels on the same folders:

.. list-table::
   :header-rows: 1

   * - Figure
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - setup slack (ps)
     - +4.9
     - +224.2
     - +113.5
     - +224.2
   * - hold slack (ps)
     - +7.9
     - -4.4
     - +7.9
     - -4.4
   * - top's port registers from their mean (ps)
     - 30.6
     - 14.5
     - 30.6
     - 14.5

The scan inputs into the tracker now pass flat. The hold miss left runs out of the bank, from
``u_bank0/stat_poison_set[5]`` into ``u_reg_block.poison_set[5]``: the bank's fast view gives
216 to 219 ps from ``clk`` to that output over its load range, where the flat path takes 196.8 ps
from the bank's clock pin, since a view carries one clock-to-output delay for both checks. The
top's port registers stand 30.6 ps from their mean at SS, against the project's 30 ps. Clock
levels pass: every partition's port registers lie within 19.0 ps of the top's at SS and 21.1 ps
at FF.

Every sign-off group but DRC and mutants then ran on the same layout, both modes, in 34 minutes
at four jobs (``--only`` with the other 32 groups):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       2 of 2 items passed
   OPEN  clocks       14 of 16 items passed      (the clock pin above)
   OPEN  goals        1 of 2 items passed        (die_area_um2 88279, at most 82000)
   FAIL  record       16 of 20 items passed
         fail cell_area_um2: 1692.4, recorded as 1531.8 (within 30.6)
         fail core_area_um2: 87616, recorded as 81376 (within 1.63e+03)
         fail die_area_um2: 88279, recorded as 82003 (within 1.64e+03)
         fail setup_slack_ns: 0.006086, recorded as 0.035772 (within 0.0189)
   SIGNOFF FAIL rdc_top (not signed off): 25 passed; failed: record; open: clocks, goals;
     not applicable: frozen, antenna, rebuilt, faults; not run: mutants, drc

Size, structure, design, equivalence, placement, grid, crossings, power, IR drop, routing, gate
simulation and the bench pass as well. The record group compares with the top's row in
``runs/signoff.csv``, which still holds the second full pass's 32-entry figures; a whole run with
``--record`` replaces it. DRC and mutants, about three hours of the last whole run (DRC 2 h 56
min, mutants 1 h 44 min side by side), did not run in this session, so the top has no whole run
on this layout.

.. image:: top_run11_final.png

Run 11's final layout, the routed ECO's, 461.81 by 191.16 um.

Run 11: whole sign-off run and the project's checks
===================================================

``signoff run signoff/rdc_top.toml -j 4 --record`` on run 11's final layout, both modes, took
3 h 9 min (DRC 11,307 s, mutants 6,119 s, side by side with the other groups):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11307 s
         note: the deck ran on 188 of the die's 940 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 6119 s   (27 of 30, and 19 of 20 in control logic)
   PASS  levels       2 of 2 items passed
   OPEN  goals        1 of 2 items passed           (die_area_um2 88279, at most 82000)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.006086 hold_slack_ns=0.00605 timed_endpoints=9808 ...
   SIGNOFF OPEN rdc_top (not signed off): 27 passed; open: clocks, goals;
     not applicable: frozen, antenna, rebuilt, faults, record

Both open groups are pending rows: the one clock pin at TT (91.4 ps) and the die area. The four
surviving mutants are the four of record *Testbench and mutants*. ``runs/signoff.csv`` now holds
this run's figures for the top in place of the 32-entry pass's.

The project's own checks ran on the same folders (run 11's sign-off run and the partitions'
recorded runs) and final databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, SS, TT and FF, both modes
     - setup +4.9 ps (SS), +178.6 ps (TT), +224.2 ps (FF); hold +7.9 ps (SS), +7.4 ps (TT),
       -4.4 ps (FF); port registers 30.6, 19.7 and 14.5 ps from their mean; FAIL on the FF hold
       and the SS port skew
   * - clock levels
     - PASS: partitions' port registers within 19.0 ps (SS) and 21.1 ps (FF) of the top's
   * - utilization
     - FAIL: bank 39.84% and tracker 45.21% at the floorplan (53% asked); 49.93% and 53.92% placed
   * - SLVT share
     - PASS: 9.71% of 98,437 cells (bank 12.13%, tracker 7.66%, top's own 5.80%)
   * - IR split
     - PASS: bank 0.246%, tracker 0.773% (VDD), top 0.653%, sensor 0.106%, core 1.426% (VDD)
   * - idle power
     - PASS: 8.34% (4.504 of 54.030 mW), 99.3% of pins annotated
   * - scan shift at 200 MHz
     - PASS: bank 8, tracker 13 and top 50 chains
   * - four-state reset check
     - PASS on the RTL and on the three final netlists: 5 control outputs known for 400 cycles
       after a reset of 54 cycles, no scan output unknown in functional mode

The 98,437 cells are the final netlists' standard cells without fill, taps or decaps: the bank's
12,527 four times, the tracker's 36,313 and the top's own 12,016.

The two port registers furthest from the mean at SS in flat timing are
``u_west_port.u_merge.gen_source[4].word[13]`` (+30.6 ps) and
``u_west_port.u_skid.gen_entry[1].value[9]`` (+27.4 ps); the next is 18.5 ps out. Each stands at
the die's south edge (y = 1.6 and 1.9 um), alone on a leaf of its own, while the other registers
behind its clock gate stand near y = 143 um, so its leaf hangs on a long wire from the gate's
branch; both gates' registers followed them onto the south branch (FLW-0081). ``value[9]`` ends a
scan chain (it drives ``scan_out[45]``), and chain ends stand beside the south edge's scan ports;
why ``word[13]`` stands there as well was not traced. Ending chains on ungated registers, or
giving such a register a branch of its own, is what the numbers point to; neither was tried.

Run 12: the fast views' earliest clock-to-output, and leaves for far registers
==============================================================================

Two causes that run 11 left were fixed in the flow (commit 1136769), and the top was rebuilt
from synthesis at eight threads on the partitions' recorded final layouts:

* Flat hold at FF on ``u_bank0/stat_poison_set[5]``. In the bank's own session at FF, that
  output arrives between 212.8 ps (earliest) and 220.1 ps (latest) without derates, and the view
  gave 220 ps at that load, the latest, for hold as for setup. The FF view now gives each output
  its earliest arrival (``earliest_output_arcs`` in ``flow/common/view_derate.tcl``): 124 bank
  outputs moved by up to 11.9 ps, 113 tracker outputs by up to 10.0 ps. With the top's early
  derate of 0.95 the bank's output reads 202.1 ps, the bank's own derated earliest; flat timing
  read 196.8 ps on run 11.
* The clock pin at TT. The tree builder had hung ``gen_source[1].word[25]`` on a leaf 71 um away
  with eleven registers beside the leaf. After the tree is built, registers more than 45 um from
  their leaf buffer now get a copy of that buffer at their centre on the leaf's parent net
  (``split_far_sinks`` in ``flow/common/clock_leaves.tcl``); on run 11's tree that gave 12 new
  leaves, and on run 12's 9.

The placement came out different from run 11's: the synthesized netlists differ only in their
source attributes, and global placement, which is timing-driven, reads the views. Stage by stage against run 11 (func mode, flow's reports):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 11
     - Run 12
   * - placement, setup at SS
     - +71.2 ps
     - +53.7 ps
   * - tree: hold buffers
     - 1,989
     - 2,234
   * - global route: slew buffers
     - 241 in 183 nets
     - 434 in 272 nets
   * - global route: wire length
     - 270,810 um
     - 287,844 um
   * - global route: setup at SS / hold at FF
     - +0.5 / -26.2 ps
     - -65.1 / -78.0 ps
   * - detailed route
     - 0 markers, 85 min
     - 0 markers, 97 min
   * - threshold stage: setup at SS / hold at FF
     - +30.1 / -8.0 ps
     - +2.7 / -46.3 ps
   * - routed ECO: slew buffers, hold buffers, nets routed again
     - 5, 30, 70
     - 12, 135, 290

The global route's worst setup path runs from ``u_west_port.u_merge.flight_valid[4]`` (x = 88 um)
through merge logic at x = 151 to 227 um to the west port register ``present_word[7]`` at the
die's west edge, over long wires (a 135 ps wire buffer, 349 ps of slew at the register's input).
Run 11 had the same path at +0.5 ps; run 12's launch clock comes 58 ps later, through four repair
buffers on the clock net above its leaf where run 11 had two. The hold misses at global route and at the
threshold stage are the partitions' outputs into the top, now read at their earliest. The ECO
repaired all 64 hold endpoints and found no setup miss.

The ECO's detailed route stopped after two passes (804, then 315 markers, 41 min) with DRT-1231
on ``u_west_port.u_merge.gen_source[1].u_fifo.gen_entry[1].value[28]/SI``, a pin without access
point, and ``eco_route.sh`` started a second session with that net routed anew, which the end of
its session stopped at 804 markers after its first pass. The scan nets of every west-port merge
register (880 nets) are now routed anew in the ECO's route (``flow/rdc_top/eco_reroute_pins.txt``).

Run 12's routed leaves
----------------------

Before the ECO was run again, the threshold stage's layout was read at TT on its extraction:
eleven registers' clock pins over 60 ps, where run 11 had one at the same stage. Clock-gate cells
are left out of that count, as sign-off leaves them out (2,043 clock pins, 1,999 of them
registers').

.. list-table::
   :header-rows: 1

   * - Register
     - Slew at TT (ps)
     - Its leaf buffer
     - Distance (um)
   * - ``u_reg_block.misses[6]``, ``misses[4]``
     - 111.1, 111.0
     - ``clkbuf_leaf_14_clk_regs`` at x = 140 um
     - 37, 36 east
   * - ``u_west_port.u_dispatch.has_credit[2]``, ``has_credit[0]``
     - 82.7, 78.9
     - the same
     - 34, 31 south-east
   * - ``u_reg_block.hit_event[1]``, ``inject_valid[1]``, ``drops[8]``, ``drops[7]``
     - 68.7 to 68.2
     - ``clkbuf_leaf_11_clk_regs`` at x = 124 um
     - 40 to 47 east
   * - ``u_reg_block.poison_set[12]``, ``poison_set[15]``, ``poison_event[1]``
     - 63.3 to 63.1
     - leaves 12 and 13
     - over 20

Each leaf's other registers stand on another side of its buffer, so moving the buffer (the ECO's
leaf move) does not help, and the tree stage's split at 45 um did not reach them. The ECO now takes
every clock net whose slew at its registers exceeds 55 ps at SS (25 nets on run 12) and gives its
registers more than 20 um from the buffer a leaf of their own (``ECO_SPLIT_REACH``): 7 leaves on 5
nets.

First start, the new leaves on the leaf's parent net as the tree stage places them. All five split
leaves hung on one routed parent net (``net4714``, driven by ``wire4715``), which already held 15
leaves at 120 ps of slew at SS. The ECO timed that net on its old extraction, which has no branch to
the new leaves, so its hold repair saw nothing of the change. After the route (0 markers, 1 h 30
min) the net's slew read 300 ps and its leaves came 50 ps later at FF, and sign-off's slack group
on that layout failed on 151 hold endpoints:

.. code-block:: text

   FAIL  slack        23 of 30 items passed, 244 s
         fail setup/func/SS: -0.011947 ns (at least 0), u_reg_block.inject_valid[0]$_SDFF_PN0_/QN to u_clock_ctrl.gen_bank[0].u_gate.u_cell/ENA; 2 of 4729 endpoints miss
         fail hold/func/FF: -0.058276 ns (at least 0), u_sens_if.codes_droop[4]$_SDFFE_PN0P_/QN to u_sens_if.codes_valid$_SDFFE_PN0P_/SI; 151 of 4719 endpoints miss

That sign-off run was stopped. Second start, the new leaf follows the old one in series, one
buffer deeper, so that routed parent nets keep their loads. The ECO added 7 leaves, 12 slew and
133 hold buffers and routed 298 nets again (0 markers after eight passes, 2,315, 415, 365, 13, 10,
9, 5, 0, in 1 h 21 min, peak 26.6 GB). Its extraction read func setup -2.0 ps at SS and hold
-5.1 ps at FF. A new stage, threshold swaps on the routed ECO's own extraction (``eco_vt``, the
top's final layout from now on), made five swaps: setup +6.3 ps, hold still -5.1 ps at FF. The
hold miss is the series leaf's own delay: ``u_bank1/stat_poison_set[4]`` into
``u_reg_block.poison_set[12]``, whose clock now passes ``clkbuf_leaf_13_clk_regs_split_6``
(32.9 ps at FF), which the ECO's hold repair timed without parasitics on the new nets. The bank's
output arrives at 202.7 ps at FF on its view, the earliest that the view now gives.

Sign-off's groups but DRC and mutants on run 12's final layout, both modes (``signoff run
signoff/rdc_top.toml -j 8 --only ...``, 40 min): 24 groups pass, electrical, clocks' own items,
setup (+13.4 ps), LVS, IR, gatesim and both partitions' levels among them. No clock pin is over
60 ps at TT, so the pending row for clock-pin slew is removed; the clocks group failed only on
that row (``nothing fails under the pending row``) and passed in a second run of ``slack,clocks``
without it. Hold at FF and the die area stay open, both in ``signoff/pending``:

.. code-block:: text

   FAIL  slack        28 of 30 items passed, 80 s
         fail hold/func/FF: -0.005082 ns (at least 0), u_bank1/stat_poison_set[4] to u_reg_block.poison_set[12]$_DFF_P_/D; 2 of 4719 endpoints miss, by 0.009231 ns in all
   FAIL  clocks       16 of 17 items passed, 176 s
         fail pending/slew/*: nothing fails under the pending row rdc_top:clocks:slew/*: remove the row
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL rdc_top (not signed off): 24 passed; failed: slack, clocks; open: goals; not run: mutants, frozen, antenna, drc, rebuilt, faults, record

DRC and mutants were not run on this layout, and no whole run with ``--record`` was made, so
run 11 stays the top's recorded run in ``runs/signoff.csv``.

.. image:: top_run12_final.png

Run 12's final layout, 461.81 by 191.16 um.

Flat timing over both levels on run 12's final layout (``scripts/flat_timing.tcl`` on that
sign-off run's folder and the partitions' recorded runs), func mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Top's port registers from their mean (ps)
   * - SS
     - -2.8
     - +3.0
     - 23.3
   * - TT
     - +148.2
     - +5.4
     - 17.8
   * - FF
     - +202.8
     - -18.1
     - 15.9

The shift mode reads setup +211.5, +220.1 and +225.4 ps and hold +17.9, +10.3 and -18.1 ps at
SS, TT and FF. The partitions' port registers arrive 18.7 to 34.6 ps before the top's at SS
(u_bank3 over the script's 30 ps bound; run 11: -25.5 to +13.7 ps) and 13.2 to 20.9 ps before at
FF, so run 12's tree came out later than the partitions'. The script's verdict, func mode's lines
(the shift mode's repeat the port and hold lines):

.. code-block:: text

   miss: setup_slack -2.8 ps in func at SS
   miss: the port registers of u_bank3 arrive -34.6 ps from the top's in func at SS, limit 30.0
   miss: hold_slack -18.1 ps in func at FF
   flat_timing FAIL

The clock levels (``scripts/clock_levels.tcl``) pass: the partitions' clock pins arrive within
21.7 ps of the top's port registers at SS and 10.1 ps at FF, against 30.

The hold miss at FF is the series leaf's:
``u_bank1/stat_poison_set[7]`` into ``u_reg_block.poison_set[15]``, read 14 ps worse flat than in
the top's own timing. The setup miss at SS runs from ``u_west_port.u_merge.present_word[19]`` to
the output ``ha_rsp_data[19]``. The port registers now stand within 30 ps of their mean at every
corner (run 11: 30.6 ps at SS). Each corner's summary and worst paths are in
``runs/flat_timing_run12/``, generated from the script's reports by ``scripts/flat_excerpt.py``
(its summary, then the path of least slack in each of its setup and hold reports).

So the split leaves closed the clock-pin slew, and their extra buffer opened a hold miss on the
two registers that follow it. A split that keeps the latency, a new leaf on a parent net with
room, or the ECO's hold repair timing the new clock nets on an estimate, is the next step.

The ECO and the stages after it were run on run 12's threshold-stage layout outside make's stage
digests (``make tcl``), since ``clock_leaves.tcl``, an input of the tree stage, changed only by the
optional arguments that the ECO uses; ``make`` rebuilds the top from its tree stage.

Figures
=======

.. list-table:: Global route of each run (func mode, setup at SS, hold at FF, global-route estimate)
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Port skew SS / FF (ps)
     - Partitions against the top's port registers, SS / FF (ps)
     - Cells
   * - 32-entry partitions (before)
     - +0.3
     - +5.5
     - not measured
     - not measured
     - 11,216
   * - 1, provisional views
     - -95.2
     - -82.5
     - 84.9 / 92.3
     - not measured
     - 12,816
   * - 2, provisional views
     - -6.3
     - -62.2
     - 23.7 / 16.5
     - banks -19.8 to -17.5 / -12.3 to -10.8, tracker +14.4 / +34.8
     - 11,864
   * - 4, final bank, tracker at 45%
     - -440.9
     - -25.2
     - not measured
     - not measured
     - 11,800
   * - 5, port registers held through placement
     - -95.5
     - +7.5
     - not measured
     - not measured
     - 11,594
   * - 6, top registers beside port registers on their branches
     - -386.7
     - -19.5
     - not measured
     - not measured
     - not kept
   * - 8, clock cells and registers held through the repairs
     - -76.6
     - +1.9
     - not measured
     - not measured
     - 12,185

The routed top of the previous pass (32-entry partitions, run *Routed ECO of the top*) had port
skew 82.9 ps at SS in sign-off and its partitions' registers 59 to 85 ps after the top's port
registers in flat timing.

Not run or not met
==================

* No run reached a routed layout on the new partitions, so sign-off's timing, clocks and
  electrical groups, flat timing and clock levels were not run. Flat timing and clock levels
  need the tracker's netlist and extraction as well, which its provisional views do not have,
  and the top's GDS needs the tracker's.
* Run 3's global route was stopped in its repairs, and run 4's skew and slew on its global-route
  estimate were not measured (every thread was taken by the run itself).
* Run 4's global route misses setup by 440.9 ps on the response registers that were moved to the
  west edge after global placement. The placer should see them there: set them beside their pins
  and fixed before the timing-driven placement settles the logic, rather than after it.
* The partitions' views carry no slew limit on their input pins, so neither the flow's repair nor
  the slew check sees a slow edge at a partition's input (run 2's 887 ps at ``u_tracker``).
