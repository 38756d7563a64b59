======================
Routed ECO of the top
======================

The second full pass left the top's whole sign-off run failing on hold (-42.2 ps at FF), slew
(8 pins over 320 ps at SS) and port-register skew (93.2 ps against 47.2). This record gives the
causes read from that run's paths and the routed database, and the ECO stage written for them
(``flow/common/eco.tcl``, stage ``8_1_eco``), run on the second pass's routed top.

Hold: the port budgets' reference register
==========================================

Every input's budget counts from the register nearest the mean clock arrival, which the SDC
picks when it is read. The flow's stages read the SDC when they open the database, before any
parasitics exist, and on bare pins that pick was ``u_reg_block.corrected[18]``, which the routed
wires clock at 292.1 ps at FF, 26 ps after the mean of 265.8 ps. Sign-off reads each corner in a
session of its own with the wires extracted and picks ``u_west_port.u_merge.gen_source[2].word[6]``
at 247.8 ps. The same path, ``ha_req_valid`` to ``u_west_port.valid_pin``, therefore read +2.1 ps
in the flow and -42.2 ps in sign-off (44.3 ps apart, the two reference arrivals' difference), and
the flow's hold repair left it. A session that loads the routed layout's extraction and then
reads the SDC again gives sign-off's figures: func hold -41.4 ps at FF and setup +48.8 ps at SS.

The ECO stage reads the SDC again after the extraction. The global-route stage needs the same
re-read after its estimate; it was written and then held back, since the top's layout recorded
here comes from the global route without it, and it waits for the top's next route.

Port-register skew: a repeater on the register tree
===================================================

Sign-off counts 267 port registers, 26 of them more than 47.2 ps from the mean at SS:

* late, +64 to +74 ps: 14 input registers of the west port on ``clknet_leaf_9_clk_regs`` and
  ``clknet_leaf_12_clk_regs``, and 10 of the register block on ``clknet_leaf_16_clk_regs`` and
  ``clknet_leaf_17_clk_regs``. These leaves hang on ``net3238``, which the tree builder's wire
  repeater ``wire3239`` (BUFx16f) drives across 81 um to 18 leaf buffers (41 fF). On the tree
  stage's estimate (clock wires at M5's resistance) those registers were 8 to 15 ps after the
  mean; the extracted net puts the farthest leaf inputs 44 ps after the repeater's output.
* early: ``u_east_port.credit_pin`` (-93 ps) and ``u_reset_ctrl.u_rst_sync.stage1`` (-79 ps),
  each alone on a third-level tree net, ``u_sens_if.link_n`` (-50 ps),
  ``u_reset_ctrl.u_sens_rst_sync_clk.stage1`` (-49 ps) and ``u_west_port.u_merge.ha_rsp_valid``
  (-47 ps).

The late registers are also the hold misses at FF: an input with a 0 ps minimum budget meets
hold only if its register is clocked near the mean.

Slew: long nets to the partitions
=================================

The eight pins over the limit drive long nets to the partitions: four INVx3 each drive one
injection-control bit to all four banks across 216 um, and two BUFx3 drive 155 um nets to the
tracker. Global route's repair left them under its 20% margin (256 ps); extracted they reach 322
to 351 ps.

The port-register search
========================

The project's search for port registers (used by flat timing, clock levels, the top's tree and
the ECO) followed at most 8 buffers from a port and then stopped without a word. On the routed
top, whose inputs carry hold buffers, it found 203 registers and left out the register block's
input registers, which are among the late ones above. It now follows up to 64 buffers and fails
where a port reaches no register by then. With it, flat timing on the second pass's layouts
counts 261 port registers (99.5 ps from their mean at SS, 96.4 ps before). It was seen to fail
on a netlist with 70 buffers between an input and its register, and to pass with 5.

The ECO stage
=============

On the routed layout with threshold swaps and its extraction, the stage:

1. reads the SDC again;
2. for each port register of the west, east and north interfaces more than 25 ps from the mean
   arrival at SS, moves its clock pin to the nearest leaf within 50 um of the same branch (the
   same root, so behind the same clock gate) whose registers arrive within 12.5 ps of the mean,
   at most four registers a leaf and none onto a leaf with more than 55 ps of slew at SS; an early
   register with no such leaf gets a chain of BUFx4 ahead of its clock pin;
3. repairs slew and capacitance to a 10% margin, setup in the func mode and hold with a 6 ps
   margin;
4. legalizes only new and resized cells, takes away the wires of every net whose pins, cells or
   places changed, and routes those nets again (incremental global route, then detailed route).

Run on the second pass's routed top at six threads: 15 port registers moved (the west port's and
register block's late ones by 64 to 69 ps onto leaves 2 to 12 ps from the mean, ``credit_pin``
and ``ha_rsp_valid`` onto a leaf 4.5 ps before it), 10 late registers found no leaf near the mean
within reach and the four-register cap; 20 slew violations at the 10% margin were repaired by 5
resizes and one buffer; 138 hold buffers went in for 73 endpoints; 248 nets were routed again.
The reset synchronizers' first stages and the scan ports' registers, which sign-off also counts
as port registers, are not in the stage's list (it takes the functional interfaces only), so
``u_rst_sync.stage1`` stays early (79 ps before the ECO, 83 after).

Before its repairs, with the SDC read again on the extraction, the stage read func setup +48.8
ps at SS and hold -41.4 ps at FF, as sign-off did. The moves made shift hold worse where the
moved registers feed scan inputs (-65.0 ps at ``u_reg_block.misses[26]`` ``SI``); the hold
repair ended at +6.3 ps on its estimate. Setup repair found no violation.

Detailed routing took 93 minutes at six threads: the router's first iteration covers the whole
die, not only the changed nets (33 minutes, 781 violations where the new and moved cells met other
nets' wires), then 456, 309 and 0 violations in three more. The flow's final report on the ECO's
layout: func setup +48.6 ps at SS, hold +1.0 ps at FF, 117,015 cells with fill.

Sign-off's timing group on the final layout (``signoff run signoff/rdc_top.toml --only timing``,
both modes; routing, drc, lvs, ir and the rest were not run on it):

.. code-block:: text

   PASS slack: setup +48.6 ps at SS; hold +9.5 ps at SS, +9.2 at TT, +1.0 at FF (was -42.2 at FF)
   fail slew/func/SS: 1 pins over; worst _09408_/Y 0.3282 ns (at most 0.32)   (was 8 pins)
   fail port_skew/func/SS/clk: 0.082919 ns (at most 0.04715), u_reset_ctrl.u_rst_sync.stage1 at
        0.3408, mean 0.4238; 11 of 267 port registers over   (was 26)
   fail port_skew/func/FF/clk: 0.066841 ns, u_west_port.data_pin[52] at 0.3325, mean 0.2657
   PASS parasitics, corners, constrained, exceptions, sdc
   SIGNOFF FAIL rdc_top (partial): the hold row in pending, which nothing fails any more

Flat timing over both levels on the ECO's layout (``scripts/flat_timing.tcl``, every corner):
setup +43.9 ps at SS, hold +8.5 ps at SS and -27.6 ps at FF (``u_bank3/rsp_record[11]`` to
``u_west_port.u_merge.gen_source[3].word[29]``, a path that the views time at a pass), port
registers 61.3 ps from their mean at SS and 58.9 ps at FF (99.5 and 75.6 before), against the
specification's 30 ps. Clock levels (``scripts/clock_levels.tcl``): the partitions' registers
arrive 59.2 to 85.3 ps after the top's port registers at SS (57.0 to 83.2 before).

The hold miss is closed in sign-off's view-based timing. The remaining slew pin is one of the injection-bit inverters, 8 ps over.
Port skew is left by the reset synchronizers' first stages and scan ports, which the stage's list
(the functional interfaces) does not hold, and by the 10 late registers that found no leaf near
the mean within 50 um and four moves a leaf. The global-route re-read of the SDC, a wider balance
list and a route that keeps the guides of untouched nets are for the next run of the top, which
also needs a whole sign-off run.
