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

Detailed routing takes 88 of the bank's 104 minutes. Rebuilt from its clock tree in run *Bank
slew closure*, the bank took 184 s for the tree, 626 s for global route and 4,375 s (73 minutes)
for detailed route, 66 s for threshold swaps, 78 s for the final stage and 26 to 30 s a view.
Its whole sign-off run, both modes at four threads, took about 35 minutes.

The tracker at 56 entries, at four threads:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - 53% start
     - 45% start
   * - synthesis
     - 129 to 173
     - (same netlist)
   * - floorplan, power grid, scan
     - 78 to 120
     - 91
   * - global placement
     - 244 to 264
     - 237
   * - placement
     - 104 to 122
     - 117
   * - clock tree
     - 210 to 215
     - 265
   * - global route
     - 1,816 to 2,423
     - 1,257
   * - detailed route
     - first pass 3,852, stopped at 10,161
     - stopped at 5,760, first pass not ended

No level has yet been taken from an empty build through ``make signoff`` in one run, so the
seven-hour bound for it is not yet measured. The tracker's detailed route decides it, and its
stages now run at ten threads beside the bank's four.

The tracker's routed rounds, at eight threads (record *Tracker at 56 entries*): the routed ECO's
placement about 3 minutes and its detailed route 7,048 s (1 h 57 min); the slew round's placement
167 s and its route session 7,770 s (2 h 10 min, pin access and extraction included); the final
stage 175 s; each view 53 to 64 s. Each routed round routes the whole outline again. Its whole sign-
off run took 38 minutes at four jobs. With the tracker's first detailed route at 3 h 58 min, the
tracker alone now takes about nine hours from an empty build, beyond the seven-hour bound: meeting
slew and hold before the first detailed route, so that no routed round is needed, is what brings it
back.

Run 11 of the top, at eight threads beside the tracker's slew round (record *Top rebuild*):

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Seconds
   * - floorplan, power grid, scan
     - 154
   * - global placement
     - 164
   * - placement
     - 316
   * - clock tree
     - 434
   * - global route
     - 1,291
   * - detailed route
     - 5,235
   * - threshold swaps
     - 52
   * - final
     - 302

Run 12 of the top, at eight threads with no other flow run beside it (the top's whole sign-off
run of run 11 and the project's checks shared the machine): synthesis 25 s, floorplan, power
grid and scan 95 s, global placement 122 s, placement 247 s, clock tree 407 s, global route
2,040 s, detailed route 5,845 s, threshold swaps 67 s and the routed ECO's placement 79 s. The ECO's
detailed route's first session stopped after 41 minutes on a pin without access point, and the
second was ended with its session. Run again with the merge registers' scan nets routed anew, the
ECO's route session (pin access, route, extraction) took 1 h 29 min with the split leaves on their
parent nets and 1 h 23 min with them in series, the threshold swaps on its extraction 51 s, and
the final stage 305 to 319 s.

Run 12's hold round (record *Top rebuild*), at eight threads beside a bank rebuild at four: the
ECO's placement 56 s and its route session 5,263 s (1 h 28 min), the final stage about 300 s.
The top from synthesis to its final layout now takes about 5 h 30 min at eight threads, three
whole-die detailed routes among them. Its whole sign-off run on that layout took 1 h 30 min at
eight jobs, DRC 89 minutes of it.

Release time
============

A release build of the present flow from an empty folder follows the tracker, then the top,
then the top's sign-off run. From the stage times above:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Wall time
     - Threads
     - Detailed routes
   * - ``rdc_bank``, to its views
     - 1 h 41 min
     - 4
     - one
   * - ``rdc_tracker``, to its views
     - 8 h 49 min
     - 8
     - three (route, routed ECO, slew round)
   * - ``rdc_top``, to its final layout
     - 5 h 27 min
     - 8
     - three (route, routed ECO, hold round)
   * - ``rdc_top``, whole sign-off run
     - 1 h 30 min
     - 8 jobs
     -

The chain is about 15 h 45 min, and its detailed routes take about 12 h 30 min of it. A routed
round costs about as much as the route it repairs, since each pass of the router visits the whole
outline (record *ECO route passes*). Counted as wall time times the threads each stage holds,
the build holds about 140 thread hours, of which the four routed rounds of the tracker and the
top hold about 56. On fifteen cores that is over nine hours even with a perfect packing of the
levels, and about five and a half without those rounds. The bound therefore needs routed rounds
that have nothing to route, which the flow now skips (a round with no net to route again keeps
its source), and a shorter first route of the tracker.

Views for an early start
------------------------

The top could place, build its tree and route beside the partitions' detailed routes if it read
views written from the partitions' global-route databases, and took the final views only for
its routed ECO. Views written that way from the recorded layouts' global-route databases, one
session a corner, on the placement estimate:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port registers' mean clock arrival
     - Platform clock wire
     - Clock wire at M5's resistance
     - Final view
   * - ``rdc_bank``, SS / FF
     - 276.2 / 187.6 ps
     - 232.0 / 145.1 ps
     - 234.5 / 147.4 ps
   * - ``rdc_tracker``, SS / FF
     - 266.8 / 175.6 ps
     - 234.9 / 144.3 ps
     - 226.2 / 139.1 ps

With the clock wires estimated as the tree stage estimates them (``set_wire_rc -clock -layer
M5``), the mean arrival that the top's tree balances against falls within 2.5 ps of the final
view on the bank and 8.7 ps on the tracker, whose two routed rounds moved port registers. The
bank's arcs on that view stand about 10 to 20 ps more pessimistic than the final view's at SS
(median clock-to-output +11.9 ps, setup +19.4 ps, hold +15.2 ps) and within a few picoseconds at
FF. The abstract written from a global-route database also obstructs less of the outline (M1 to
M5 up to 54.864 um on the bank, against 55.175 um routed), so an early abstract would need its
obstructions widened to the routed extent before the top routes against it. No level reads such
views yet.

Empty build for make signoff
============================

``make partitions`` from an empty build at commit 61e8d57 with the views' derate shift of
commit 1b22c9f (same layouts: the views stage runs last), then ``make signoff`` from commit
faedb5d, fifteen cores. CI's dry runs shared the machine for about 40 minutes of the partitions'
routes. In seconds:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - ``rdc_bank``, 4 threads
     - ``rdc_tracker``, 10 threads
   * - synthesis to placement
     - 274
     - 538
   * - clock tree
     - 139
     - 233
   * - global route
     - 411
     - 813
   * - detailed route
     - 5,128
     - 7,521
   * - threshold swaps, routed ECO placement
     - 141
     - 273
   * - routed ECO's route session
     - 3,353
     - 4,239
   * - slew round (placement, route session)
     - none
     - 165, 4,262
   * - final stage
     - 96
     - 162
   * - views, each corner
     - 23 to 32
     - 42 to 47

The bank reached its views 2 h 41 min after the start, with two whole-outline detailed routes,
and the tracker 5 h 5 min after it, with three. The top's flow then started beside the partitions' whole
sign-off runs. Its views stage ran on the top's global placement with the partitions' final
views, one session a corner, and wrote the LEF and all six Liberty files; the top's final
layout, its views and the rest of ``make signoff`` did not run: the build was ended during the
top's flow. The bank's whole sign-off run in it, with ``--record``, gave SIGNOFF PASS and
wrote ``runs/signoff.csv`` unchanged; the tracker's had not ended.

``make signoff`` was started again on the same build folder at commit ebdf056, whose flow files
are those of faedb5d, fifteen cores. The partitions' stages stood by their digests and the top's
flow went on from its global route. The partitions' whole sign-off runs beside the top's detailed
route both gave SIGNOFF PASS and wrote ``runs/signoff.csv`` unchanged. The top at eight threads,
in seconds:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Stage
     - ``rdc_top``
   * - synthesis to placement (first start)
     - 801
   * - clock tree (first start)
     - 409
   * - global route (first start)
     - 647
   * - detailed route
     - 5,359
   * - threshold swaps, routed ECO placement (162 nets to route again)
     - 146
   * - routed ECO's route session (two sessions: the first stopped on a pin without access point)
     - 7,912
   * - threshold swaps on its extraction, hold round placement (614 nets to route again)
     - 115
   * - hold round's route session
     - 4,042
   * - final stage
     - 284
   * - views, each corner
     - 22 to 29

From its global route to its views the top took 4 h 59 min, 3 h 24 min of it in the two routed
rounds. The hand-off then wrote every level's views and both modes' SDC, and the top's
whole sign-off run started at twelve jobs. In 39 minutes it passed 26 groups, LVS
(2,348 s) among them; DRC's 188 windows were then about a third done, and the build was ended
there. The top's DRC, its goals and the project's own checks did not run on this layout.
