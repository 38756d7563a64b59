===========
Clock entry
===========

The bank's ``clk`` port drove one net to seven buffers: the two port-branch trunks, the three
memory trunks, ``delaybuf_2_clk`` and ``clkbuf_0_clk``, the last 121 um from the pin. On the
recorded bank layout that net held 18.3 fF of wire and 26.4 fF in all at SS. A partition's
view is written from a session whose clock port is an ideal source, so it timed that wire at its
Elmore delay, and its ``clk`` pin carried the whole net (28.0 fF at FF), which the top's BUFx12
drives as one lumped load. Against a session of the same layout whose ``clk`` is driven by
BUFx12_ASAP7_75t_L (9 ps input transition), with the driver's own delay taken off, the ideal
session read every output's earliest arrival 16.1 ps later at FF and every input's capture clock
16.1 ps later. The top's hold repair worked round this with an early derate of 0.88 on the
partitions (record *Top rebuild*, hold round).

Change
======

In this trial a partition's clock port drives one buffer beside its pin, and that buffer drives
every load that the port drove (``CTS_ENTRY_BUFFER``, read by the common tree stage and set in
the trial's ``late.mk`` of the bank and the tracker). In this first attempt the bank did not pass
sign-off with it (section Sign-off). It was added once the bank's branches were built and
balanced and the tracker's memories were hung on the tree, so the scan order and the balancing
saw the same tree as before. The second attempt (section Second attempt) passes, and the bank
sets it since. The buffer is the tree's root buffer, a BUFx12. Its net carries 39.7 fF at SS against
a limit of 368.6 fF and its output slew is 45 ps. Its delay lies in its wire, which a BUFx16f
would not shorten. It is dont_touch, so no repair resizes or removes it, and FIRM once
legalized. Its supply pins are connected before it is marked, because ``global_connect`` skips a
dont_touch instance, which the first attempt showed::

  [WARNING ODB-0383] clock_entry is marked do not touch and will be skipped in global connections.
  [ERROR FLW-0009] supply pin clock_entry/VDD is not on a POWER net.

On the bank and the tracker the tree stage logged::

  [INFO FLW-0051] clock entry buffer BUFx12_ASAP7_75t_L for 7 loads of clk.
  [INFO FLW-0052] clock entry buffer at (34.128, 1.35) um.
  [INFO FLW-0051] clock entry buffer BUFx12_ASAP7_75t_L for 2 loads of clk.
  [INFO FLW-0052] clock entry buffer at (30.996, 0.54) um.

The bank's pin is at x = 32.4 um on the south edge and the tracker's at 31.4 um. The bank's
balancing logged the same rounds as on the recorded layout, and its tree stage started from a
placed database identical to the recorded one.

Results
=======

The bank was run from its tree stage to its views and layout at four threads on the flow of
the commit that adds the setting, with it set and the threshold stage's layout as the final one,
and then through the routed ECO (section Sign-off). Ideal and driven figures come from one session
a corner, as the views are written, on the threshold stage's layout; on the ECO's they are the
same within 0.01 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Recorded bank
     - Entry buffer
   * - view's ``clk`` capacitance, SS / TT / FF
     - 26.41 / 27.04 / 28.02 fF
     - 1.62 / 1.71 / 1.85 fF
   * - outputs' earliest arrival, ideal less driven, FF
     - +16.06 to +16.32 ps
     - -1.17 ps
   * - outputs' latest arrival, ideal less driven, FF
     - +19.10 to +19.54 ps
     - -1.28 ps
   * - inputs' capture clock, ideal less driven, FF
     - +16.06 to +16.13 ps
     - -1.17 ps
   * - the same three at SS
     - +10.5 to +12.1, +13.1 to +14.5, +12.1 to +12.3 ps
     - -2.64, -2.94, -2.64 ps
   * - ``stat_poison_set[7]`` earliest, from the driver's input, FF
     - 209.9 ps
     - 249.0 ps
   * - port registers' mean clock arrival, SS / TT / FF (FLW-0062)
     - 234.5 / 179.4 / 147.4 ps
     - 293.7 / 225.4 / 186.2 ps
   * - tree stage, setup SS / hold FF
     - +110.1 / +7.3 ps, 574 hold buffers
     - +109.2 / +7.4 ps, 554 hold buffers
   * - global route, setup SS / hold FF
     - +86.5 / +6.6 ps, 152 hold buffers
     - +81.5 / +8.0 ps, 349 hold buffers
   * - threshold stage (final), setup SS / hold FF
     - +86.5 / +3.6 ps, no swap
     - +64.1 / -0.1 ps, 6 swaps
   * - cells, detailed route
     - 12,527, 0 markers, 77 min
     - 12,703, 0 markers, 63 min
   * - routed ECO (final), setup SS / hold FF
     - not run
     - +64.1 / +5.6 ps, 38 hold buffers, 0 markers, 51 min

The outputs were ``stat_poison_set[7]``, ``stat_poison_set[0]``, ``stat_hit``, ``rsp_valid``,
``trk_valid``, ``req_credit``, ``rsp_txn[0]`` and ``trk_tag[0]``; the inputs ``req_valid``,
``req_tag[0]``, ``req_set[3]``, ``rsp_credit``, ``trk_credit``, ``trk_victim_ack`` and
``cfg_inject_valid``. With the buffer every figure moves by the same amount, which is the entry
buffer's delay at an ideal edge against its delay at the driven stub's 8 ps slew.

The buffer costs insertion delay: 59 ps at SS and 39 ps at FF on the port registers. One BUFx12
stage is 26 ps of it at SS. The rest is the entry net, which the router took along other wires,
so that it carries 21.8 fF of coupling against 9.5 fF on the recorded layout and 170 um of wire
against 141 um. Its far loads see up to 185 ps of slew at SS, and ``clkbuf_0_clk`` now arrives
46 ps after ``port_clock_south_trunk_1``, where it arrived 21 ps after at an ideal port.

Sign-off
========

``signoff run signoff/rdc_bank.toml -j 4`` on the threshold stage's layout gave SIGNOFF FAIL: 25
groups passed (clocks, DRC, LVS, routing, bench, mutants and IR among them), and three failed::

  fail hold/func/FF: -0.001476 ns (at least 0), scan_in[4] to b1_row[139]$_DFF_P_/SI; 3 of 7229 endpoints miss, by 0.002586 ns in all
  fail slew/func/SS: 1 pins over; worst _09100_/A 0.3216 ns (at most 0.32)
  fail setup_slack_ns: 0.064124, recorded as 0.086527 (within 0.0189)

The hold miss is a scan input captured by a north port register whose branch arrives 44 ps after
the reference register, because the north trunk's first buffer is one of the entry net's slowest
loads. The slew pin is one that the threshold stage had already swapped to SLVT. The setup figure
is 22.4 ps below the recorded one, beyond the record's tolerance.

The trial then took the bank's final layout from its routed ECO, as the tracker's and the top's
are. On the routed extraction the ECO inserted 2 buffers for slew
and 38 for hold and routed 80 nets again. Its first route session stopped on a pin without access
point (DRT-1231 on ``u_queue.store[9][56]`` SE) and the second finished with no marker.

A whole sign-off run on the ECO's layout passes hold and setup in both modes (setup +64.1 ps at SS,
hold +5.6 ps at FF) and still fails slew on the same pin::

  fail slew/func/SS: 1 pins over; worst _09100_/A 0.3216 ns (at most 0.32)

The pin ends ``net1801``, a 111 um net from ``place1802`` (BUFx3, SLVT) at the south edge to
``_09100_`` at the north end, with 30.5 fF of wire. The ECO's ``repair_design`` buffers by its
own wire estimate and left it. The partitions' second routed round on the extraction (stage
``slew``, as in the tracker) is made for such a net and was not run within this record.

The run gave SIGNOFF FAIL with 26 groups passed and two failed, this slew pin and the record's
setup figure::

  fail setup_slack_ns: 0.064104, recorded as 0.086527 (within 0.0189)

The worst setup path runs from ``b3_hit``, clocked at 310.4 ps at SS behind ``clkbuf_0_clk``,
to ``trk_tag[8]`` on the south port branch, clocked at 263.5 ps. ``clkbuf_0_clk`` is the entry
net's farthest load, where most of the added wire delay falls. The bank is therefore not signed
off with the entry buffer, and the flow kept it off until the second attempt.

Tracker
=======

The tracker's tree stage, with the same setting, gave its port's two loads (``delaybuf_9_clk``
and ``clkbuf_0_clk``) to the entry buffer, and global routing then closed with no overflow. It
ran at one thread, where the recorded tracker took eight, so the two runs differ in more than the
buffer. Figures are the flow's, in the ``func`` mode.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Recorded tracker
     - Entry buffer
   * - tree stage, setup SS / hold FF
     - -1.8 / -20.8 ps, 62 hold buffers
     - -1.3 / -19.8 ps, 68 hold buffers
   * - global route, setup SS / hold FF
     - -13.0 / -11.9 ps, 1 hold buffer
     - -0.0 / +3.8 ps, 412 hold buffers
   * - global route, overflow and wire
     - 0, 397,052 um
     - 0, 394,152 um
   * - cells after global route
     - 36,212
     - 36,073

Next
====

The buffer fixes the views, but it drives the same long net that the port drove, now routed
longer and with more coupling. The loads that stand far from the pin (``clkbuf_0_clk`` 121 um
away, the memory trunks at 44 um) should take trunk buffers of their own from the entry buffer,
the tree's root move beside the pin, or the entry net take a wide spacing, so that the insertion
delay does not grow by 59 ps at SS. The bank's slew pin wants the partitions' second routed round
(stage ``slew``). Every level is then rebuilt, and the top's early derate of 0.88 in its hold
repair can go.

Not run
=======

The tracker was run from its tree stage to global route only, at one thread where its level
takes eight. The top was not built again on the new views, so the early derate of 0.88 in the
top's hold repair stands, and flat timing over both levels was not run.

Second attempt
==============

The first buffer drove the port's whole net, seven loads with ``clkbuf_0_clk`` 121 um from the
pin, and its net had no spacing rule where the port's net had the tree's ``CTS_NDR_0`` (double
spacing). It went in after the balancing, so the branches had been matched on a net that the port
drove with no resistance, and the main tree came out late against the port branches.

Arrangement
-----------

The bank's tree stage now puts the buffer in once the port branches and memory trunks are built
and before the balancing (``insert_clock_entry``), so the balancing counts its delay. The
balancing may not hang a late unit on the entry net. The entry net takes the port net's rule
``CTS_NDR_0``. A load farther than ``CTS_ENTRY_REACH`` (60 um) from the buffer is brought halfway,
so ``clkbuf_0_clk`` moves from 124 um to 61 um of the buffer::

  [INFO FLW-0051] clock entry buffer BUFx16f_ASAP7_75t_L for 7 loads of clk.
  [INFO FLW-0053] clkbuf_0_clk: moved halfway from 123.6 um to the entry buffer.
  [INFO FLW-0062] 42 units, free registers at 254.8 ps at SS.
  [INFO FLW-0063] round 0: worst unit 110.9 ps from 254.8, 14 delay buffers.
  [INFO FLW-0063] round 1: worst unit 19.3 ps from 254.8, 16 delay buffers.
  [INFO FLW-0063] round 2: worst unit 10.7 ps from 254.8, 16 delay buffers.

A trunk buffer in front of ``clkbuf_0_clk`` was tried first. It put one more stage above the 21
clock gates below that buffer, which the tree builder had balanced against the ungated
registers, and the balancing moved the late gates up to ``clkbuf_0_clk``'s own net. Their clock
then arrived early with 99 ps of slew, and the enable from ``b3_hit`` to ``_16116_/ENA`` met the
gating check by 18.5 ps at global route. A tree buffer is therefore moved, and only a load that
is not one would take a trunk buffer (no load of the bank or the tracker does).

The buffer is a BUFx16f, whose port registers' mean arrival on the tree stage's estimate was
7.5 ps earlier at SS than with a BUFx12 (BUFx24 4.3 ps, BUFx12f 8.4 ps). Its input makes the
view's clock pin about 1.2 fF heavier than the first attempt's.

The balancing counted 18 ps for a delay buffer, which the tree stage's estimate puts at 27 ps
(median of the chain buffers). With the earlier mean that the buffer gives, the north port driver
stood 12 ps early: one buffer made it 15 ps late, the next round took it out, and the last of six
rounds left it in. Setup at global route was then +61.1 ps, from ``u_arbiter.sweep_done`` on the
north branch to ``g_sram[0]``. At 27 ps the balancing settles in three rounds.

Results
-------

The bank was run from its tree stage to its views and layout at four threads, at commit 2173e3c,
with the routed ECO's layout as the final one. The tree stage started from a placed database
identical to the recorded one; the floorplan, grid, scan and global placement stages ran again
because comments in the bank's ``config.mk`` and ``floorplan.tcl`` had changed since the recorded
build, and gave identical databases. Ideal and driven figures come from one session a corner on
the final layout and its extraction, as the views are written.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Recorded bank
     - First attempt
     - Second attempt
   * - view's ``clk`` capacitance, SS / TT / FF
     - 26.41 / 27.04 / 28.02 fF
     - 1.62 / 1.71 / 1.85 fF
     - 2.67 / 2.85 / 3.13 fF
   * - outputs' earliest and latest arrival, ideal less driven, FF
     - +16.06 to +16.32, +19.10 to +19.54 ps
     - -1.17, -1.28 ps
     - -1.18 to -1.20, -1.29 to -1.30 ps
   * - inputs' capture clock, ideal less driven, FF
     - +16.06 to +16.13 ps
     - -1.17 ps
     - -1.18 ps
   * - the same three at SS
     - +10.5 to +12.1, +13.1 to +14.5, +12.1 to +12.3 ps
     - -2.64, -2.94, -2.64 ps
     - -2.79 to -2.80, -3.15 to -3.16, -2.79 ps
   * - ``stat_poison_set[7]`` earliest, from the driver's input, FF
     - 209.9 ps
     - 249.0 ps
     - 215.7 ps
   * - port registers' mean clock arrival, SS / TT / FF (FLW-0062)
     - 234.5 / 179.4 / 147.4 ps
     - 293.7 / 225.4 / 186.2 ps
     - 252.8 / 192.1 / 157.3 ps
   * - the same at SS, view written from global route
     - 276.2 ps
     - 306.8 ps
     - 276.5 ps
   * - entry net, extracted wire and coupling
     - 18.3 fF, 9.5 fF (the port's net)
     - 31.5 fF, 21.8 fF
     - 10.0 fF, 4.6 fF
   * - tree stage, setup SS / hold FF
     - +110.1 / +7.3 ps, 574 hold buffers
     - +109.2 / +7.4 ps, 554 hold buffers
     - +111.8 / +7.4 ps, 458 hold buffers
   * - global route, setup SS / hold FF
     - +86.5 / +6.6 ps, 152 hold buffers
     - +81.5 / +8.0 ps, 349 hold buffers
     - +105.0 / +8.0 ps, 180 hold buffers, 0 overflow
   * - threshold stage, setup SS / hold FF
     - +86.5 / +3.6 ps, no swap
     - +64.1 / -0.1 ps, 6 swaps
     - +90.3 / +3.0 ps, 2 swaps
   * - cells, detailed route
     - 12,527, 0 markers, 77 min
     - 12,703, 0 markers, 63 min
     - 12,443, 0 markers, 69 min
   * - routed ECO (final), setup SS / hold FF
     - not run
     - +64.1 / +5.6 ps, 38 hold buffers, 0 markers, 51 min
     - +89.3 / +5.9 ps, 53 hold and 4 slew buffers, 0 markers, 43 min

The outputs and inputs are those of the first attempt. The port registers now arrive 18.3 ps
later at SS than on the recorded bank, 12.7 ps at TT and 9.9 ps at FF, which is less than the
26 ps of one BUFx12 stage, because the entry net is short and its loads see at most 60 ps of
slew at SS on the global-route estimate. ``clknet_0_clk``, which now runs the 60 um that ``clkbuf_0_clk``
moved, holds 11.3 fF of wire where it held 3.0 fF.

Sign-off
--------

A whole run, ``signoff run signoff/rdc_bank.toml -j 4``, on the routed ECO's layout gave SIGNOFF
PASS with 28 groups passed, the record among them::

  setup/func/SS: 0.089293 ns (at least 0), b3_hit$_DFF_P_/QN to trk_tag[23]$_DFFE_PP_/D
  hold/func/FF: 0.005945 ns (at least 0), u_queue.held_data[47]$_DFFE_PP_/QN to b0_txn[1]$_DFF_P_/D
  slew/func/SS: 0 pins over; worst trk_record[4]$_SDFFCE_PN0P_/D 0.2822 ns (at most 0.32)
  port_skew/func/SS/clk: 0.02405 ns (at most 0.04715), rsp_txn[10]$_DFFE_PP_/CLK at 0.2814, mean 0.2574
  setup_slack_ns: 0.089293, recorded as 0.086527 (within 0.0189)
  SIGNOFF PASS rdc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

No data pin was over its slew limit, so the slew round was not needed. The bank's ``late.mk``
sets the entry buffer from this attempt on, with the routed ECO's layout as the final one. The
run was made again with ``--record`` on the same layout, SIGNOFF PASS with 27 groups, and its
figures now stand in ``runs/signoff.csv`` for the bank.
``scripts/scan_shift/run.sh rdc_bank`` on the same layout passed through all 8 chains.

Tracker
-------

The tracker's tree stage was run with the same setting, set in its ``late.mk`` for the trial only,
at four threads where its level takes ten, and with this branch's tracker settings (per-layer
routing adjustments and a 40% slew margin at global route), so it differs from the recorded
tracker in more than the buffer. Its placed database was the recorded one, and the digests
started it at the tree stage. Its far load is a tree buffer too::

  [INFO FLW-0051] clock entry buffer BUFx16f_ASAP7_75t_L for 2 loads of clk.
  [INFO FLW-0053] clkbuf_0_clk: moved halfway from 93.8 um to the entry buffer.
  [INFO FLW-0052] clock entry buffer at (30.834, 0.54) um.

The tree stage gave setup -2.5 ps at SS and hold -19.2 ps at FF with 65 hold buffers and 35,625
cells (recorded tracker -1.8 / -20.8 ps, 62 hold buffers; first attempt -1.3 / -19.8 ps). Its
global route was still in pin access at four threads when this record was written, so the
tracker has no figure at global route, and its ``late.mk`` does not set the buffer.

Not run
-------

The tracker's global route did not finish within this attempt. The bank's routed entry net was
not probed for slew; the figure above is the global-route estimate, and sign-off's clock slew
group passed (47.0 ps at TT against 60). Three arrangements reached global route where two were
planned: the trunk buffer, the moved buffer at an 18 ps step, and the one routed. The top was not
built on the new bank views, so its early derate of 0.88 in the hold repair stands, and flat
timing over both levels was not run.
