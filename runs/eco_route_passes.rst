=================
ECO route passes
=================

The routed ECO's detailed route took as long as a route from scratch, although it routes only
the few hundred nets whose pins changed. This record gives the cause, read from the router's log
and its source, and a change to the ECO's route script, measured on the bank.

Cause
=====

The router keeps the wires that it finds in the database. A net with a wire counts as routed,
and while any such net exists the router's first three passes run in incremental mode, in which
only the nets without wires are routed and no kept net may be ripped up. The wires therefore
stay. The cost does not, because each of those three passes still opens a worker on every tile
of seven by seven global-route cells over the whole die, so the workers' set-up and checks,
not their routing, take most of a pass. The bank's first pass took 15:12 in the ECO and 16:52
in the first route, the top's (run 11) 34:37 against 37:38, and the tracker's 26:08 against
28:43. Track assignment also runs over every net's guides again, at the first route's counts,
but takes 11 s.

The markers left by the first pass lie where new cells and wires meet kept wires. The two
incremental passes after it may not move kept wires, so they remove few of them (bank 234, 196,
196), and the first repair pass, which may, clears nearly all (4).

Change
======

The ECO runs the router one pass at a time (``detailed_route -single_step_dr`` and
``drt::step_dr``): one pass in incremental mode over the die, then repair passes only, at the
router's own sizes and costs, until no marker is left. The stage now stops (FLW-0046) when
markers remain after the last repair pass, as it stops when a net is left unrouted. The pass
after the first still visits every tile, since no worker skips its tile right after the first
pass, so two passes over the die are the least that this router allows.

Bank, both ways
===============

Both runs start from the same ECO database of the bank's routed layout (16 hold buffers, 32 nets
to route again) at four threads. The present schedule's first session stopped after 941 s on a
pin of a net that the ECO had not touched::

   [ERROR DRT-1231] Pin b2_words\[294\]$_DFF_P_/SE does not have access point

and its second session routed that scan-enable net as well. The new schedule was given the same
net from the start. Times are minutes and seconds.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Step
     - Present schedule, second session
     - One sweep, then repair
   * - pin access
     - 2:42
     - 3:10
   * - pass 0, incremental, whole die
     - 15:12, 234 markers
     - 16:09, 234 markers
   * - pass 1
     - 15:43 incremental, 196
     - 17:36 repair, 6
   * - pass 2
     - 6:42 incremental, 196
     - 1:51 repair at the markers' guides, 0
   * - pass 3
     - 6:38 repair, 4
     - none
   * - pass 4
     - 1:16 repair at the markers' guides, 0
     - none
   * - detailed route
     - 45:33
     - 35:38
   * - session, with extraction and report
     - 2,972 s
     - 2,413 s
   * - wire length
     - 122,129 um
     - 122,131 um
   * - setup WNS at SS, func
     - +86.5 ps
     - +86.5 ps
   * - hold WNS at FF, func
     - +4.1 ps
     - +4.1 ps

Both ended with no marker and every net routed, and both reports of the router's markers are
empty. The stage as a whole took 3,915 s with the stopped session.

Open
====

* The pins without access point (DRT-1231) on nets that the ECO did not change are not cured.
  From the router's source, a worker takes such a pin in through a kept wire's end inside its
  tile and then finds every access point of the pin outside the tile. That the pin access computed again in the ECO's session
  differs from the first route's is likely, and was not shown. ``eco_route.sh`` still routes
  such a net again in a new session.
* ``-single_step_dr`` is a development option of the router, left out of its help.
* The tracker and the top were not run with the change. Their logs show what it leaves out, the
  third pass over the die (tracker 21:21, top 4:35, at eight threads), but not what their repair
  passes will take.
* FLW-0046 has not been seen to fail.

The final stage on the new schedule's database gave the same slack, and ``signoff run --only
drc`` on its layout passed (3 of 3 items, 1,145 s, on 36 of the die's 108 windows)::

   PASS  drc          3 of 3 items passed, 1145 s

Not adopted yet
===============

The change is not in the flow, and ``flow/common/eco_route.tcl`` keeps the router's own
schedule. It saves one pass over the die (about 21 minutes on the tracker and 5 on the top at
eight threads, read from their logs) against 10 minutes measured on the bank, it rests on a
development option that the router's help leaves out, and its new check (FLW-0046) has not yet
been seen to fail on a layout with markers left. Those two checks, and a measured ECO route of
the tracker with it, come before it goes into the flow. The measured route replaced the single
``detailed_route`` call with these lines::

   detailed_route -output_drc $::env(BUILD)/reports/8_1_eco_drc.rpt -verbose 1 -single_step_dr
   drt::step_dr 7 0 3 8 0 8 0.95 3 1
   foreach {drc_cost marker_cost fixed_cost} {8 32 16 16 32 24 32 32 80 64 64 400} {
     foreach offset {0 -1 -2 -3 -4 -5 -6} {
       if { [drt::detailed_route_num_drvs] > 0 } {
         drt::step_dr 7 $offset 8 $drc_cost $marker_cost $fixed_cost 0.95 0 0
       }
     }
   }
   drt::step_end
   if { [drt::detailed_route_num_drvs] != 0 } {
     utl::error FLW 46 "[drt::detailed_route_num_drvs] routing markers are left after the ECO."
   }
