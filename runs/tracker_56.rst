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

Routing
=======

Global routing at 53% crowds M3 beside the in-flight payload's top edge, where the vertical
wires of the match network meet the register file's pins. With the platform's 25% derate, one
global route kept adding rounds against overflow and was stopped after 35; a second ended with
one overflowed gcell (capacity 19, usage 20), and its detailed route ended with no marker after
four rounds (40, 6, 6, 0). That netlist came before change c673545, so its layout is not the
tracker of the current RTL. With the derate lowered to 15% (c8f890d), the global route of the
current RTL was still adding rounds after 38 minutes.

Not done: the 56-entry tracker of the current RTL has no routed layout, no views and no
sign-off run yet, and the top has not been rebuilt on it.
