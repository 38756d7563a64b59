=================
Second full pass
=================

The first full pass left every level routed but the top's tree balanced against the wrong
partition registers, small slack misses in both partitions, and a top grid that dropped 3.71%
on VDD and 8.48% on VSS. This pass changed the views for the top's flow, the top's clock tree,
the partitions' final stage and the top's grid, and made whole sign-off runs again. Figures
are from the flow's reports unless a sign-off run is named.

Partitions: threshold swaps on the routed layout
=================================================

The first pass's hold ECO rerouted incrementally and did not converge (207 and 734 markers).
The kit's three threshold flavours of a cell share one footprint and one set of pin shapes, so
the new ``vt`` stage (``flow/common/vt_eco.tcl``) swaps flavours on the routed database and
needs no routing: a register or cell on a path whose hold misses takes the next slower flavour,
one on a path whose setup misses the next faster one, and a swap stays only if it mends the
endpoint and leaves the other check's worst slack no worse than before or than zero.

.. code-block:: text

   rdc_bank
   [INFO FLW-0080] trk_tag\[16\]$_DFFE_PP_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R.
   [INFO FLW-0080] trk_tag\[15\]$_DFFE_PP_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R.
   [INFO FLW-0080] hold3975: BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L.
   [INFO FLW-0081] 3 threshold swaps.
   rdc_tracker
   [INFO FLW-0080] input563: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL.
   [INFO FLW-0081] 1 threshold swaps.

The first version of the stage crashed in OpenSTA when it read a path object after a swap (the
path lapses at the first change), and then swapped nothing on hold, since it looked up the
launching register by a name with escaped brackets; both are mended.

.. list-table:: Whole sign-off runs of the partitions, both modes
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Level
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Static drop
     - Verdict
     - Open items
   * - rdc_bank
     - +17.8
     - +6.0
     - 0.17%
     - SIGNOFF OPEN
     - one M4 marker at an SRAM pin; port-register skew 56.8 ps at SS against 47.2 (both in
       ``signoff/pending``)
   * - rdc_tracker
     - +6.6
     - +1.5
     - 0.77%
     - SIGNOFF PASS
     - none

The bank's run passed 26 checks and the tracker's 28, each with lvs, drc, gatesim, power, ir,
mutants and coverage among them.

Views for the top's flow
========================

A partition's timing view gives its ``clk`` pin the insertion delay of the earliest and the
latest register (bank 153 and 325 ps at SS), and the tree builder balances against the latest.
The registers that face the top are the port registers, whose mean arrival is lower. The
``abstract`` stage now also writes a copy of each corner's view for the top's flow whose
clock-tree path is that mean:

.. code-block:: text

   rdc_bank     [INFO FLW-0062] 210 port registers, mean clock arrival 273.215 at slow.
   rdc_bank     [INFO FLW-0062] 210 port registers, mean clock arrival 177.072 at fast.
   rdc_tracker  [INFO FLW-0062] 993 port registers, mean clock arrival 247.269 at slow.
   rdc_tracker  [INFO FLW-0062] 993 port registers, mean clock arrival 152.639 at fast.

Sign-off reads the views themselves.

The top's clock tree
====================

Changing the views alone was not enough. On the first pass's placement, a tree built with the
new copies clocked the partitions' pins at 431 to 489 ps and the top's port registers at 598
ps mean: the tree builder puts the five root gates, whose insertion delay runs on into the
partitions, on its macro tree, and balances everything else against them. The top's clock
stage (``flow/rdc_top/cts.tcl``) now takes the root gates off the clock while the tree is
built, moves each beside its partition's clock pin with a buffer between gate and pin, and
clocks it from the port through a chain of BUFx12 buffers. It measures the partitions' port
registers (pin arrival plus the copy's mean) against the mean arrival of the top's port
registers at SS, lengthens the chains, and delays the top's own tree at its root where a
partition comes too late:

.. code-block:: text

   round 0: top port registers at 488.3 ps at SS, root delay 0, chains 2 1 1 2 3; partitions'
            port registers against them: u_bank0 7.1, u_bank1 -35.3, u_bank2 -31.9, u_bank3 10.7,
            u_tracker 27.2 ps.
   round 1: top port registers at 541.3 ps at SS, root delay 2, ...
   round 2: top port registers at 520.0 ps at SS, root delay 2, chains 4 5 5 4 5; ...
   round 3: top port registers at 517.4 ps at SS, root delay 2, chains 5 5 5 5 5; partitions'
            port registers against them: u_bank0 8.5, u_bank1 -6.0, u_bank2 -4.6, u_bank3 10.6,
            u_tracker 1.1 ps.

In the first pass the top's port registers were at 712 ps at SS, 150 to 200 ps after the
partitions' registers in flat timing. Without the buffer between gate and pin, the ICGx1 drove
the pin's 15 fF at 232 ps of slew; that first version was stopped after the tree.

The top's grid
==============

Sign-off's static drop feeds each partition's power (26 mW) at one point of the top's grid near
the partition's centre, and in the first pass the tracker's point sat 26 mV under the supply.
The north row over bank 1 rose 59 mV on VSS for another reason: its ground rail lay 0.37 um
outside the M5 stripes, which stopped at the partitions' row halo; the grid's halo is now 0.54
um, half the rows'.

Grids were compared with an OpenROAD static analysis of the power grid alone, each partition's
power put at its instance and the M9 pins as sources, read after ``pdngen`` and before
placement. It reproduced the first pass's 26 mV at the tracker (25.9 mV). Sign-off's own ir
check decides; these figures only ranked the grids.

.. list-table:: Worst drop on VDD with the partitions' powers alone
   :header-rows: 1
   :widths: 14 14 14 14 14

   * - M6
     - M7
     - M8 and M9
     - Drop (mV)
     - Used
   * - 0.288 / 5.4
     - 0.544 / 10.8
     - 1.6 / 21.6
     - 25.9
     - first pass
   * - 0.288 / 5.4
     - 0.544 / 10.8
     - 1.6 / 10.8
     - 21.4
     - stopped at global route
   * - 0.608 / 2.7
     - 0.608 / 5.4
     - 1.6 / 5.4
     - 8.9
     - stopped at global route
   * - 0.288 / 5.4
     - 0.608 / 2.7
     - 1.6 / 5.4
     - 13.7
     -
   * - 0.288 / 2.7
     - 0.608 / 2.7
     - 1.92 / 5.4
     - 5.8
     - this pass

Width and pitch in um. M6 and M7 may be at most 640 nm wide and not an even multiple of 32 nm
(the deck's M6.W.2, M6.W.3 and their M7 twins), so 0.576 and 0.864 were not tried in a layout.

The grid with half of M6 under power (0.608 um every 2.7 um) routed the top's long nets and
clock around it: global routing needed 20 extra rounds (one in the first pass), and at global
route func setup was -223.6 ps (a 97 fF detour between the west port's skid and the dispatch
registers) and hold -120.9 ps, with 613 hold endpoints that repair could not close. The top was
stopped there and restarted from the grid with M6 at its first width.

The top's result
================

With M6 at 0.288 um every 2.7 um the top reached global route with func setup +2.6 ps, hold
+7.6 ps and no overflow; detailed routing took 71 minutes at eight threads and ended with no
marker; the threshold stage made 12 swaps; the flow's final report read func setup +20.1 ps and
hold +2.0 ps. Scan shift through all 49 chains of the final top passed. The whole run
(``-j 14 --record``):

.. code-block:: text

   fail slew/func/SS: 8 pins over; worst _05739_/Y 0.3507 ns (at most 0.32)
   fail hold/func/FF: -0.042194 ns, ha_req_valid to u_west_port.valid_pin$_DFF_P_/D; 23 of 4716 endpoints
   fail hold/func/TT: -0.020419 ns; fail hold/func/SS: -0.002734 ns, scan_in[15] to u_bank1/scan_in[7]
   fail port_skew/func/SS/clk: 0.093232 ns (at most 0.04715), u_east_port.credit_pin at 0.3306, mean 0.4239
   PASS ir 0.83% (5.8 mV); PASS drc, lvs, routing, power, gatesim, mutants, coverage; setup +48.8 ps at SS
   SIGNOFF FAIL rdc_top: failed electrical, slack, clocks; levels open (the bank's run is OPEN)

Flat timing, clock levels, idle power and the IR split were not rerun on these layouts.
