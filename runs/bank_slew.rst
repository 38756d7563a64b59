==================
Bank slew closure
==================

The bank at its 40% start (record *Bank at 53%*) failed sign-off on two pins only. This run
removes both causes in the flow and rebuilds the bank from its clock tree, with the flow of commit dc76807
and four threads.

Causes and fixes
================

``u_victims.entry_tag[3][8]`` is one of 47 registers behind one synthesis clock gate. Its data
comes from a port register at the south edge and its output goes there too, so the placer put
it 90 um south of the other 46. The tree builder hung it on a leaf with eight of those, which
left a 145 um leaf net and 127.1 ps of slew at its clock pin at TT against 60 ps. After the tree
is built, a register that stands more than 60 um from its leaf buffer now takes a leaf buffer of
its own beside it. One register matched::

  [INFO FLW-0067] u_victims.entry_tag\[3\]\[8\]$_DFFE_PP_: own leaf buffer, 89.6 um from its leaf.
  [INFO FLW-0068] 1 registers farther than 60.0 um from their leaf.

The other pin, ``u_queue.store[13][22]/SI`` at 332.2 ps at SS, ends a scan hop whose wire the
estimate at global route read under the 320 ps limit. The bank's global route now repairs slew
and capacitance to margins of 20% and 10%, as the top's does. It inserted 21 buffers on 11 nets,
and the threshold stage then found no pin to swap.

Results
=======

Sign-off figures are from ``signoff run signoff/rdc_bank.toml -j 4 --record`` on the final
layout, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Bank at 53% (40% start)
     - This run
   * - verdict
     - FAIL (2 pins)
     - SIGNOFF PASS
   * - slew at SS, worst pin
     - 332.2 ps, 1 over 320
     - 302.4 ps (``in_victim_ack`` SI), 0 over
   * - clock-pin slew at TT, worst
     - 127.1 ps, 1 over 60
     - 44.9 ps, 0 over
   * - setup at SS (``func``)
     - +82.3 ps (flow)
     - +86.5 ps
   * - hold at FF
     - +2.3 ps (flow)
     - +4.5 ps
   * - port registers from their mean, SS / TT / FF
     - 27.7 / 19.9 / 17.1 ps
     - 21.9 / 14.2 / 15.4 ps
   * - static IR drop, VDD and VSS
     - 0.25%
     - 0.246%
   * - placed cells, cell area
     - 12,354, 2,255 um2
     - 12,527, 2,257 um2
   * - hold buffers, tree stage and global route
     - n/a
     - 574 and 152
   * - detailed route
     - 0 markers, 88 min
     - 0 markers (782 after the first pass), 73 min

Every other check passed as well (drc, lvs, routing, equivalence, gate-level simulation, bench,
mutants 86.7%, control mutants 90%, coverage 100%). The die stays at 55.30 x 174.96 um.

.. image:: bank_40_final.png
   :width: 200
