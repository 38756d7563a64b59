=====================
Tracker at 56 entries
=====================

The tracker's depth was raised from 32 to 56 in-flight entries (the writeback queue stays at
32), because the second full pass placed 96,278 cells in the block against the planned
113,000. The change was reviewed first (design review, rows T1 to T6) and gave the tracker 13
scan chains.

Synthesis and placement
=======================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 32 entries (second full pass)
     - 56 entries
   * - synthesized cells
     - 27,081 routed
     - 33,112
   * - flops
     - about 4,300
     - 6,191
   * - cell area after synthesis
     - n/a
     - 4,940 um2
   * - outline at the 53% start
     - 41.04 x 174.96 um
     - 54.00 x 174.96 um (52.80%)
   * - placed ``func`` setup at SS
     - +30.5 ps (placement trial)
     - +34.7 ps
   * - ``func`` setup at SS after the clock tree
     - n/a
     - -11.0 ps, TNS -19.3 ps
   * - utilization after the clock tree and hold repair
     - n/a
     - 62.0%

The address match over 56 in-flight and 32 writeback entries stays in one cycle. Two RTL
changes keep placed setup within 5% of the period: the channel FIFOs take their data without
waiting for ``trk_valid``, and ``stat_busy`` takes the port bits in its last gate (352d148);
``blocked_by`` takes the writeback index whenever the staged victim meets the entry, which keeps
the writeback match out of the clock-gate enables (c673545). The testbench's depth is 56, and
the full-table case fills all 56 entries. Responses naming entries 56 and 63 are dropped and
counted, with entries 24 and 31 waiting. Every bench run passes on the RTL (16 of 16 items at
the top, run at c8f890d).

Routing at 53%
==============

Global routing at 53% crowds M3 beside the in-flight payload's top edge, where the vertical
wires of the match network meet the register file's pins. With the platform's 25% derate, one
global route kept adding rounds against overflow and was stopped after 35; a second ended with
one overflowed gcell (capacity 19, usage 20), and its detailed route ended with no marker after
four rounds (40, 6, 6, 0). That netlist came before change c673545, so its layout is not the
tracker of the current RTL. With the derate lowered to 15% (c8f890d), the global route of the
current RTL ended with no overflow after 40 minutes (M3 at 74.1%, M4 at 27.9%), with ``func``
setup +0.4 ps at SS and hold -3.7 ps at FF.

Its detailed route did not converge. The first pass took 64 minutes at four threads and left
30,591 violations, and the second round still held 16,351 at 90% after another 80 minutes, so
the run was stopped at 2 hours 49 minutes. A congestion picture of that database at the common
25% derate shows the crowding across the whole width of the upper half, not in one band: the
outline is 54 um wide and 174 um tall, and the wires that run its height fill M3 while the
horizontal layers stay under a third used.

Routing at 45%
==============

The tracker therefore starts at 45% with the common 25% derate. The outline widens to 61.78 um
(62.64 um with the halo), which adds vertical tracks in proportion while the wires along the
height stay about as long. The die grows by twice the tracker's extra width.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 53%, 15% derate
     - 45%, 25% derate
   * - global route, M3 usage
     - 74.1%
     - 69.8%
   * - global route, overflow
     - 0
     - 0
   * - global route time
     - 40 min
     - 21 min
   * - ``func`` setup at SS after global route
     - +0.4 ps
     - -13.0 ps
   * - hold at FF after global route
     - -3.7 ps
     - -11.9 ps (one shift path)
   * - detailed route
     - not converged, stopped at 2 h 49 min
     - first pass not ended after 1 h 36 min, stopped

The detailed route at 45% was stopped with its first pass not yet ended, 96 minutes in, to end
the session's runs; its log gives no violation count before that pass ends. Neither start has a
routed layout, so the 56-entry tracker has no views and no sign-off run. The tracker's stages now
run at eight threads, since its detailed route is the longest stage of a release build.

The global route at 45% left one hold miss at FF, a shift path between two in-flight entries
(``u_inflight.line[0][87]`` to ``u_inflight.line[1][725]/SI``, -11.9 ps), which hold repair
gave up on (RSZ-0064); the leaf that clocks the capture register hangs on a 55 ps tree stage.

Routing at 45%, eight threads
=============================

The tracker was built again from synthesis at its fixed eight threads, in the build that also
took the bank to its views. Synthesis gave the same netlist, and placement, the clock tree and
global route read exactly as at four threads (func setup -13.0 ps at SS and the same shift-path
hold miss of -11.9 ps at FF after global route), in 129, 124, 264, 133, 246 and 874 s from
synthesis to global route. Detailed routing then converged slowly:

.. list-table:: Detailed route at 45%, eight threads
   :header-rows: 1

   * - Iteration
     - Markers left
     - Minutes
   * - 0
     - 17,535
     - 29
   * - 1
     - 4,583
     - 47
   * - 2
     - 3,715
     - 44
   * - 3
     - 327
     - 34
   * - 4
     - 38
     - 19
   * - 5
     - 18
     - 10
   * - 6
     - 17
     - 4

Most of the markers were on M3 (metal spacing 1,150 and end-of-line keep-out 364 of 1,848 on
the layer after iteration 2), which carried 139,033 um of the 330,282 um of wire.

The routed layout, after the threshold swaps, reads func setup +4.3 ps at SS and hold +1.4 ps
at FF in the flow's report (81,551 cells with fill). Its whole sign-off run, both modes, is
recorded in ``runs/signoff.csv``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 89 pins over; worst place5498/A 0.4084 ns (at most 0.32)
         fail slew/func/TT: 51 pins over; worst place5498/A 0.3923 ns (at most 0.32)
         fail slew/func/FF: 56 pins over; worst place5498/A 0.3869 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.002248 ns (at least 0), trk_kind[1] to
              g_channel[1].u_fifo.slot_data[1][37]$_DFFE_PP_/D; 5 of 12604 endpoints miss
   FAIL  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   FAIL  clocks       9 of 10 items passed
         fail port_skew/func/SS/clk: 0.048696 ns (at most 0.04715), mc_ready_q$_SDFF_PN0_/CLK
              at 0.3228, mean 0.2741; 1 of 990 port registers over

Hold at FF was +1.4 ps in both modes. Placement, size, structure, grid, design, lvs, equiv,
parasitics, corners, crossings, exceptions, constrained, sdc, power (30.9 mW), ir, routing,
bench, coverage, drc and rtl passed. The tracker's own mutant draw left six survivors in the
in-flight table's probe and block matching (``probe_match``, ``query_index``, ``blocked_by``,
``waiting``), a writeback victim match bit and ``stat_busy`` stuck at 1; they need better tests. As on the bank, long nets pass slew on the global-route
estimate and fail it once extracted. The tracker's final layout therefore now comes from the
routed ECO, which repairs slew, setup and hold on the extracted wires, and the threshold stage
also swaps the drivers of slew violations.

.. image:: tracker_45_route.png
   :width: 150

The routed tracker at 45%, 62.64 by 174.96 um. M3 fills the upper half.

.. figure:: tracker_53_congestion.png
   :width: 150

   Global-routing congestion of the tracker at 53%, routed again at the common 25% derate.

Routed ECO attempt
==================

The routed ECO was run on a copy of the recorded layout's build, at eight threads, to repair the
recorded misses on the extracted wires. The threshold stage first swapped the drivers of slew
violations as well (18 of its 26 swaps), which left 44 pins over the limit at SS in the flow's
own report, so swaps alone do not close the tracker's slew.

The ECO's first start stopped at once: its port balance looked for port registers as the top
does, through buffers only, and the tracker's ``mc_ready`` meets logic before its register. The
port balance now finds a partition's port registers as its views do (every register that a
functional input reaches and every register that drives an output). The second start moved six
port registers and repaired the rest:

.. code-block:: text

   FLW-0092 mc_ready_q$_SDFF_PN0_/CLK at +48.7 ps moves from clknet_leaf_278_clk_regs to
            clknet_leaf_277_clk_regs (+10.4 ps, 2.079 um).
   FLW-0094 port balance against the mean 274.1 ps at SS: 6 registers moved, 0 delayed
   RSZ-0038 Inserted 38 buffers in 51 nets.
   RSZ-0051 Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   RSZ-0032 Inserted 12 hold buffers.
   FLW-0096 117 nets to route again.

The other five moved registers were response records 41 to 42 ps late, each moved to a leaf
15 ps from the mean. The detailed route that followed did not stay with the 117 nets. Its
first pass ran over the whole outline in 30 minutes and left 2,810 markers, the second left 940,
and the third stopped after 76 minutes in all:

.. code-block:: text

   [ERROR DRT-1231] Pin u_inflight.blocked_by\[0\]\[103\]$_DFFE_PP_/SE does not have access point

That flop was neither moved nor resized. The tracker's final layout therefore stays the
threshold stage's of the recorded run, whose misses stand in the pending list: 89 slew pins, the
2.2 ps setup miss and the port skew of ``mc_ready_q``. A routed ECO on the tracker costs about as
much as its detailed route, so these misses are better met before routing (the global-route
repairs' slew margin and the port registers' leaves at the tree stage).

Routed ECO, second attempt
==========================

The routed ECO was run again on a copy of the recorded build, at eight threads, with its
detailed route now in sessions of its own (``eco_route.sh``): a session that stops on a pin
without access point is run again with that pin's net routed anew. The threshold stage ran again
first, because its script had changed since the recorded run (endpoints at output ports); it
read func setup +4.3 ps and hold +1.4 ps, as before. The ECO then moved the same six port
registers and repaired the rest:

.. code-block:: text

   FLW-0094 port balance against the mean 274.1 ps at SS: 6 registers moved, 0 delayed
   RSZ-0038 Inserted 44 buffers in 54 nets.
   RSZ-0051 Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   RSZ-0032 Inserted 12 hold buffers.
   FLW-0096 128 nets to route again.

Its route sessions stopped three times in the third pass, each after about 70 minutes, each on a
scan pin of the in-flight table's ``blocked_by`` flops: ``blocked_by[0][103]`` SE (the first
attempt's pin), then ``[0][132]`` SI, then ``[0][142]`` SI, the last two neighbours in one
column. The router raises this error when a pin's net reaches into a routing window by a kept
wire while none of the pin's access points lies in that window. Running the pin access alone on
the ECO's placed database changed the preferred access point of 112 of 129,450 pins, none of
these three, and the nearest cell that the ECO added stands 1.5 um from the first flop and 21 um
from the second; so the cause was not found in the placement. The level's pin list therefore
names the scan pins of all 280 ``blocked_by`` flops by pattern, and their 288 nets are routed
anew with the ECO's 128.

.. code-block:: text

   FLW-0101 285 nets on pins u_inflight.blocked_by\[*/S[IE] are routed again.
   FLW-0100 288 further nets to route again.

That session ran through: 3,090 markers after the first pass, then 938, 838, 36, 11, 11 and 0,
in 1 h 57 min (the stage's seven passes, with the top's trials beside it for the first hour).
The flow's report on the ECO's extraction reads func setup +4.5 ps at SS and hold +4.0 ps at FF
(36,268 cells before fill, 53.9%). The tracker's final layout is now the routed ECO's.

Sign-off's timing groups on that layout (``signoff run signoff/rdc_tracker.toml --only
electrical,clocks,slack``, both modes, 9 minutes):

.. code-block:: text

   FAIL  slack        36 of 37 items passed     setup +1.5 ps at SS, hold +4.1 ps at FF
         fail pending/setup/func/SS: nothing fails under the pending row: remove the row
   FAIL  clocks       10 of 11 items passed
         fail pending/port_skew/*: nothing fails under the pending row: remove the row
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 64 pins over; worst _29760_/A2 0.6048 ns, hold8320/A 0.5282 ns
         fail slew/func/TT: 48 pins over; worst _29760_/A2 0.445 ns
         fail slew/func/FF: 43 pins over; worst _54232_/A 0.3752 ns

Setup and port skew now pass, and their pending rows are gone. Slew does not: 64 pins at SS
against the recorded layout's 89, but the worst at 604.8 ps against 408.4; the next section
finds the causes and repairs them. This layout had no whole sign-off run.

.. image:: tracker_eco_final.png
   :width: 150

The tracker's routed ECO layout, 62.64 by 174.96 um.

Slew round on the routed ECO's extraction
=========================================

A probe of the ten nets behind the 64 slew pins, on sign-off's SS extraction of the routed ECO's
layout and on the flow's extraction of the recorded layout, showed two causes, neither of them
the route lengthening untouched nets:

* Four nets were already over the limit on the recorded layout's extraction and came through the
  ECO unchanged (``net4857`` 346.6 ps, ``net5819`` 329.2 ps, ``_22394_`` 325.0 ps, ``net5640``
  320.2 ps). ``repair_design`` counted them among its 54 slew misses, but buffers by its own wire
  estimate, on which they are within the limit, and left them.
* The worst pin, 604.8 ps, is on ``_02766_``, the output of ``u_inflight.line[0][87]``
  (``SDFHx1``). Its wire capacitance went from 7.7 to 30.3 fF when the ECO's hold repair, which
  runs after the slew repair, put ``hold8320`` on it and legalization set the buffer apart.

Sizing the drivers alone does not serve: with ``BUFx24`` in SLVT, ``net8282`` (28 pins) still
reads 345 ps, and the flop's net reads 295 ps only as ``SDFHx4`` in SLVT. The flow therefore
has a second routed round (stage ``slew``, ``slew_eco.tcl``) on the routed ECO's own extraction:
nets whose slew there comes within 10% of the limit are the only ones open to ``repair_design``,
which bounds their wires at 25 um; setup and hold are repaired as in the first round; the nets
that these repairs and legalization changed are bounded the same way; and the detailed route is
the first round's script. On the tracker, at eight threads:

.. code-block:: text

   FLW-0104 _02766_ is over 288 ps on the extraction.
   FLW-0104 net8282 is over 288 ps on the extraction.
   (17 nets in all)
   RSZ-0038 Inserted 41 buffers in 17 nets.
   RSZ-0032 Inserted 2 hold buffers.
   RSZ-0038 Inserted 2 buffers in 5 nets.
   FLW-0105 64 nets to route again.
   FLW-0100 289 further nets to route again.

The detailed route ran through in one session: 2,569 markers after the first pass, then 826,
757, 122, 55, 15, 4, 3, 3 and 0, in 2 h 2 min, beside the top's run. The flow's report on its
extraction reads func setup +4.9 ps at SS and hold +5.8 ps at FF, 36,313 cells before fill
(53.9%), and no pin over the slew limit at SS. The tracker's final layout is now this round's.

Its whole sign-off run, both modes, at four jobs in 38 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       20 of 20 items passed
   figures: ... setup_slack_ns=0.002042 hold_slack_ns=0.005829 timed_endpoints=25434 ...
   SIGNOFF PASS rdc_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup is +2.0 ps at SS and hold +5.8 ps at FF. A first start was stopped once its electrical
group had failed on the pending row for slew, which had nothing left to fail, and the row was
removed before this run. The run was then made once more with ``--record`` for
``runs/signoff.csv``, again SIGNOFF PASS.

.. image:: tracker_slew_final.png
   :width: 150

The tracker's final layout, after the slew round, 62.64 by 174.96 um.

The tracker's own mutant draw, with the new bench cases (record *Testbench and mutants*,
section Tracker draw), now catches 30 of 30 and 20 of 20 in control logic.

Slew on the global-route estimate against the routed extraction
===============================================================

The two routed rounds take about four of the tracker's nine hours from an empty build. Meeting
slew at global route, as the bank does with margins of 20% on slew and 10% on capacitance, would
remove the first round's slew work. A probe compared, pin by pin, the slew at SS on the routed
stage's own extraction (``8_route.spef``) with the slew on the global-route estimate of the
database that was routed (``7_groute.odb``, ``estimate_parasitics -global_routing`` after
``global_route`` with the flow's layer adjustment), on the 56-entry layout of this record:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Estimate read above 256 ps (20% margin)
     - above 192 ps (40%)
     - above 160 ps (50%)
   * - over 320 ps on the extraction
     - 84
     - 31
     - 66
     - 79

Over all 467 pins above 256 ps on the extraction, the extraction reads a median 1.25 times the
estimate, and 1.84 times at the 90th percentile. The worst pin, ``place5498/A`` (408.4 ps routed),
reads 173.3 ps on the estimate: its net's wire capacitance is 26.7 fF there and 39.7 fF
extracted. The bank's 20% margin would therefore have caught 31 of the 84. The estimate is not
read on a routed database: ``global_route`` there treats the detailed wires as obstacles, and the
same pin read 355.3 ps (35.1 fF), so a probe of this kind must start from the global-route stage's
database.

Not done: the tracker's flow is unchanged. Either a margin near 50% or layer resistance and
capacitance for the estimate fitted to the extraction is what the numbers above support; either
needs a rebuild of the tracker from its global route (about 4 h 30 min at eight threads) and
then of the top, which did not fit beside this session's runs.

Routing time
============

The tracker's first detailed route is the longest stage of a release build. Its first pass left
17,535 markers, 7,795 of them on M2 (mostly end-of-line keep-out and shorts at the cells' pins)
and 6,335 on M3, while global routing had M4 at 29.3% and M5 at 42.9%. The tracker was built
again from synthesis in a fresh folder with three changes: global routing takes M2 at a higher
adjustment, the slew and capacitance repair at global route keeps a 40% and 20% margin (section
above), and the level runs at ten threads, where it ran at eight.

Two global routes that also lowered M3's capacity (adjustments of 0.45 and 0.4 on M3, with M5 at
0.2) were stopped after 38 rounds of overflow repair each. The tall outline's vertical wires need
M3 as it is. M2 alone at 0.4 converged:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Recorded, 0.25 on every layer, eight threads
     - M2 at 0.4, 40% slew margin, ten threads
   * - global route, M2 / M3 / M4 / M5 usage
     - 54.6 / 69.8 / 29.3 / 42.9%
     - 59.8 / 70.0 / 36.3 / 43.3% (M2 demand 136,614 to 116,441)
   * - global route, overflow rounds and overflow
     - 11, 0
     - 18, 0
   * - slew repair at global route
     - 17 buffers in 9 nets
     - 548 buffers in 274 nets
   * - global route, ``func`` setup at SS / hold at FF
     - -13.0 / -11.9 ps
     - +0.8 / -1.5 ps
   * - cells after global route
     - 36,212
     - 36,749
   * - detailed route, markers after each pass
     - 17,535, 4,583, 3,715, 327, 38, 18, 17, 0
     - 15,900, 4,078, 3,347, 129, 10, 6, 6, 0
   * - detailed route, first pass
     - 28 min 43 s
     - 19 min 59 s
   * - detailed route stage
     - 3 h 58 min
     - 2 h 37 min
   * - threshold stage, ``func`` setup at SS / hold at FF
     - +4.3 / +1.4 ps
     - +7.4 / +4.6 ps

The first pass used 18% less processor time (2 h 42 min against 3 h 16 min), so about half of
the shorter route comes from the lower M2 load and half from the two added threads. The last
pass, over the six stubborn markers, took 29 minutes.

The routed ECO on the new layout still has work, so its round routes the whole outline again:

.. code-block:: text

   FLW-0094 port balance against the mean 277.2 ps at SS: 3 registers moved, 0 delayed
   RSZ-0034 Found 22 slew violations.
   RSZ-0038 Inserted 11 buffers in 22 nets.
   RSZ-0094 Found 21 endpoints with setup violations.

The recorded layout's ECO found 54 slew nets and moved six port registers. The 40% margin
therefore halves the slew work on the extraction but does not remove it, and the three port
registers 40 ps late at SS still need the round. Its route had not ended when this record was
written, so the layout has neither views nor a sign-off run.
