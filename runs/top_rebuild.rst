===========
Top rebuild
===========

The top was rebuilt on the new partitions: the bank at its 40% start (outline 55.30 by 174.96
um) and the tracker at 56 entries (54.00 by 174.96 um). The floorplan gives a die of 444.53 by
191.16 um (84,976 um2). The top's flow had been redesigned on the 32-entry partitions (port
registers beside their pins, a repeater plan, port registers and root gates on branches of their
own, the SDC read again at global route); this record covers its runs on the new partitions.

Views
=====

Until both partitions were final, the top ran on provisional views: the bank's from its previous
routed layout at 40%, and the tracker's from its global-route database with estimated wires (LEF
and Liberty only, no GDS or netlist). Their outlines and pins are final. In the views for the
top's flow the port registers' mean clock arrival is 238.1 ps at SS and 150.4 ps at FF in the bank
and 272.9 and 183.6 ps in the tracker, where the 32-entry views gave 273.2 ps (bank) and 247.3 ps
(tracker) at SS. The tracker's latency falls by a third from SS to FF, the top's tree by two
fifths, so the tracker comes about 20 ps later at FF than at SS against the top's registers.

Every run below used seven threads (``make -f flow/stages.mk LEVEL=rdc_top NUM_CORES=7 groute``)
and the figures come from the stage reports and from a session on the stage's database with
the global-route estimate. Skew figures are the port registers' largest distance from their
mean arrival; partition figures are the pin arrival plus the view's latency against the mean
of the top's port registers.
