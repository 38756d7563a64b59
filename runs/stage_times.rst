===========
Stage times
===========

Each stage appends its wall time and thread count to ``build/LEVEL/logs/stage_times.txt``.
The bank at its 40% start, from synthesis to its views, at four threads (run *Bank at 53%*):

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Seconds
   * - floorplan
     - 30
   * - power grid
     - 28
   * - scan
     - 43
   * - global placement
     - 89
   * - placement
     - 49
   * - clock tree
     - 157
   * - global route
     - 417
   * - detailed route
     - 5,309
   * - threshold swaps
     - 59
   * - final
     - 66
   * - views, each corner
     - 21 to 24

Detailed routing takes 88 of the bank's 104 minutes. The tracker at 56 entries took 129 to 173 s
to synthesize, 250 to 264 s in global placement and 210 to 215 s for the clock tree at four
threads. No level has yet been taken from an empty build through ``make signoff`` in one run,
so the seven-hour bound for it is not yet measured.
