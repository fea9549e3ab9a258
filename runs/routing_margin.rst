Routing margin of release 2.0
=============================

Global routing holds back part of each signal layer (65% of Metal2, 50% of
Metal3 and 15% of the layers above), so that detailed routing converges
quickly. An edge over this adjusted capacity is normal and detailed routing
clears it. An edge with more wires than free tracks is the margin of record
"Routing margin in the partition's pin channels", and the release target is
none at either level. Release 2.0 counted only the edges over their adjusted
capacity (record "Release 2.0 layout and closure", section "Routing margin").
Here we count the free tracks again on release 2.0's layouts.

How the free tracks are counted
-------------------------------

The earlier records give the figures but not the command. Their form follows
the router's own summary at the end of each global route: the gcell edges over
the adjusted capacity, the tracks by which they exceed it, and whether those
edges still have free tracks, with a warning that counts the edges that have
more wires than free tracks. The figures match that summary exactly. For
``b39c939`` with the packed netlist, the record gives 585 edges (1,351 tracks)
and none over free tracks, and the release run of ``1a4f513`` (release record,
section "Release 1.1.1") prints the same three figures after the first global
route of its partition. The 26 edges of ``8a4caa0`` were that warning's count.
The release 2.0 figures (566 listed, 457 over) came from the congestion report
file instead. That file lists only the edges where some layer is over, and it
gives their capacity after the adjustment, so it cannot tell free tracks.

``make routing-margin`` reads each level's global route log in the same way
(``routing-margin-partition`` and ``routing-margin-top`` for one level) and
reports every global route of the stage: the route before repair and the
one after it. It fails when any route has an edge over its free tracks, and
it fails when the log cannot be read, holds no global route summary, or has a
summary line or congestion table that it cannot parse. ``MARGIN_LOG`` points
it at another route's log, for example an ECO's, whose incremental route
prints the summary without the table. The ECO logs of release 2.0 read
106 edges (113 tracks) in the partition and 3 edges (3 tracks) at the top,
none over free tracks.

Results
-------

Release 2.0 from ``make routing-margin`` on the layouts of ``78750db`` (DEFs
``159ed505e6db...`` and ``563a79fdb211...``). Release 1.1.1's figures are
taken from the records, and its router summary from the global route logs of
the release run of ``1a4f513``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Level
     - Release 1.1.1
     - Release 2.0
   * - Edges in the congestion report, over adjusted capacity in total
     - partition
     - 552, 445
     - 566, 457
   * - Edges in the congestion report, over adjusted capacity in total
     - top
     - 12, 5
     - 65, 54
   * - Router's summary, first route: edges over adjusted capacity (tracks)
     - partition
     - 585 (1,351)
     - 709 (1,643)
   * - Router's summary, route after repair
     - partition
     - 790 (1,709)
     - 804 (1,796)
   * - Router's summary, first route
     - top
     - 7 (9)
     - 90 (173)
   * - Router's summary, route after repair
     - top
     - 13 (14)
     - 85 (185)
   * - Edges over their free tracks, every route
     - both
     - 0 (release record)
     - 0

The lines of the run::

  routing margin: build/gifhorn_partition/groute/global_route.log route 1 (line 209): 709 gcell edges over their adjusted capacity by 1643 tracks, 0 over their free tracks
  routing margin: build/gifhorn_partition/groute/global_route.log route 2 (line 468): 804 gcell edges over their adjusted capacity by 1796 tracks, 0 over their free tracks
  routing margin: build/gifhorn_partition/groute/global_route.log: 0 gcell edges over their free tracks after the last route: PASS
  routing margin: build/gifhorn/groute/global_route.log route 1 (line 283): 90 gcell edges over their adjusted capacity by 173 tracks, 0 over their free tracks
  routing margin: build/gifhorn/groute/global_route.log route 2 (line 557): 85 gcell edges over their adjusted capacity by 185 tracks, 0 over their free tracks
  routing margin: build/gifhorn/groute/global_route.log: 0 gcell edges over their free tracks after the last route: PASS

Release 2.1's ECO partition, from ``make routing-margin-partition
MARGIN_LOG=build/gifhorn_partition_eco/route/eco_miss_flag.log`` on the
fourth mapping's layout (record "Release 2.1 miss flag ECO"). Its
incremental route covers only the 530 nets that lost their wires. The ECO
top is release 2.0's top, whose count is above::

  routing margin: build/gifhorn_partition_eco/route/eco_miss_flag.log route 1 (line 24): 32 gcell edges over their adjusted capacity by 33 tracks, 0 over their free tracks
  routing margin: build/gifhorn_partition_eco/route/eco_miss_flag.log: 0 gcell edges over their free tracks after the last route: PASS

The margin is kept. The partition has about a fifth more edges over the
adjusted capacity than release 1.1.1, and the top about seven times as many
after repair, most of them at the repeaters of its port wires. None of them
runs out of free tracks, and detailed routing of both levels is clean.

The count on a bad input
------------------------

A log that does not exist, a log cut inside a congestion table, and a log of
a stage without a global route all fail::

  $ make routing-margin-partition MARGIN_LOG=build/gifhorn_partition/groute/nothing.log
  routing margin: FAIL: cannot read build/gifhorn_partition/groute/nothing.log (No such file or directory)
  make: *** [flow/physical.mk:224: routing-margin-partition] Error 1

  routing margin: FAIL: cut.log: a final congestion report without its total
  routing margin: FAIL: build/gifhorn/final/finish.log: no global route summary

Weaknesses
----------

The count is the router's own. In a trial outside the flow we routed the
partition again with every signal layer held back by 90%. The summary still
said that all 50,243 edges over the adjusted capacity had free tracks, while
the congestion report listed edges with 16 times their adjusted capacity.
That is more wires than the plain Metal3 and Metal5 tracks of a 7.2 um gcell
(about 34). The router routes upper layers off the tracks at their least pitch
when it is short of room, and it counts those places as free. So "no edge
over its free tracks" means that the router found room, not that every wire
has a track. Detailed routing is the real test, and it stays clean at both
levels.

A second trial read each level's global route back from its guides, with no
capacity held back, and let the router count the overflow. The partition
read no edge over its tracks. The top read 2 edges over by 4 tracks on
Metal3, but the routes built from the guides differed from the stage's own in
723 places (8 more Metal3 wires), so this count is not the route of record,
and the tool did not give the edges over the adjusted capacity in that mode.
Neither trial is part of the flow.

The release 1.1.1 congestion report figures come from the record "Release
2.0 layout and closure". The ECO's layouts of release 2.1 have not been
counted yet.
