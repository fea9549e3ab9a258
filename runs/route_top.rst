Top clock tree, routing and GDS
===============================

The top went from its placement through ``make final-top`` to a routed, filled
layout and its GDS, from the same clean copy of commit 407e3af as the record
"Partition clock tree, routing and GDS", reading the abstract of the routed
partition and its timing view at each corner. The GDS holds four copies of the
partition GDS and the two queue memories. Slack is at the slow corner for
setup and the fast corner for hold, on extracted wires scaled per corner, with
each partition timed through its view.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells
     - 4,758 in the logic areas (59.5% of their rows), 357 in the lanes
   * - Clock tree (``clk``)
     - 209 buffers, 7 to 19 levels, and 9 buffers for ``tck``
   * - Trunk, ``clk`` pin to the ``clk`` pins of the partitions
     - 1.24 to 1.26 ns (the budget is 2.4 ns)
   * - Insertion to the flops of the top
     - 3.19 to 3.40 ns
   * - Insertion to the queue memories
     - 2.82 to 2.97 ns
   * - Global route
     - 69 gcell edges 86 tracks over the derated capacity, all with free
       tracks left
   * - Router violations after detailed route
     - 0 (from 473 in the first pass)
   * - Antennas
     - 424 edge diodes, 69 jumpers from the router, 0 violations left
   * - Wire
     - 0.82 m, 48,459 vias, 12 mm of it on TopMetal1
   * - WNS / TNS, setup at slow
     - +1.998 / 0 ns (the queue read, ``u_memory_low`` to ``read_data_q[7]``)
   * - Hold at fast
     - +0.077 ns (``u_report_merger.push_data_q[61]`` into the queue memory)
   * - Run time, tree to GDS
     - 3 s tree, 22 s global route, 5 s detailed route, 1 s fill, 8 s GDS

Latencies are at the slow corner with the late derate.

.. image:: layout_top.png

The picture is the final GDS drawn by ``make picture-final-top``: the four
partitions with their bank sides in the die corners, the spine with the
queue memories at mid-height, and the TopMetal1 and TopMetal2 straps over
all of it.

Registers on partition paths
----------------------------

A top register clocked at the trunk would launch about 1.2 ns before the
input registers of the partitions at the fast corner. The timing view of the
partition carries its internal tree as a clock tree path (1.91 to 2.40 ns at
the slow corner, by the slew at its pin), and the tree builder balances the
sinks of the top against it. The ``clk`` pins of the partitions thus get the
clock at about 1.25 ns and the registers of the top at 3.2 to 3.4 ns, which
is where the flops inside the partitions get it (1.25 ns plus 1.9 to
2.1 ns). All registers of the top therefore sit on such a balanced branch,
not only those on partition paths, and the largest insertion of the block,
3.40 ns, stays within the 5.1 ns limit.

``make flat-timing`` then times both levels flat, each partition copy with
the netlist and parasitics of the partition, in 12 s.

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack
   * - Setup at slow, all
     - +0.438 ns (inside each partition, as in the partition routing record)
   * - Hold at fast, register to register across a partition edge
     - +0.246 ns (``u_partition0/u_report_arbiter.report_data_q[8]`` to
       ``u_report_merger.second_q[8]``)
   * - Hold at fast, a port into a partition
     - +0.189 ns (``scan_in[10]``)
   * - Hold at fast, all
     - -0.055 ns (``scan_in[33]`` to ``u_report_merger.head_q[190]``), and
       0.000 ns from ``s_axis_tvalid``

The partition inputs therefore keep their hold at the fast corner. The one
miss is at the inputs of the top itself. The clock tree of the top is
balanced to those of the partitions at the slow corner, but at the fast
corner the registers of the top get the clock at 1.32 ns and those of the
partitions at about 1.07 ns. Timed flat, the port budgets count from the mean
arrival over all registers, most of which are in the partitions. The top
timed alone counts from its registers only and passes. A hold margin of
0.2 ns at the top, in place of the 0.1 ns of the partition, took 609 hold
buffers in place of 88 and left -0.025 ns on ``s_axis_tvalid``, and it was
not kept. This is still open. The tree of the top has to meet those of the
partitions at the fast corner too, or the inputs of the top need their hold
repaired against the mean arrival of the whole block.

Sign-off
--------

The slack, electrical and clocks groups of sign-off pass on this layout (90,
37 and 32 items, setup +1.991 ns, hold +0.076 ns) when the timing views of the
partition are the routed ones, given on the command line (``-D
partition_slow_lib= build/gifhorn_partition/final/gifhorn_partition_slow.lib``
and the same for the typical and fast views). With the configuration as it
stands, which names the views of the placed partition, the same layout fails.
The placed view has no tree inside, so its ``clk`` pin carries the whole ideal
clock net (5.92 pF against 0.040 pF in the routed view), which gives 4.9 ns of
slew at the four ``clk`` pins, leaf buffers driving 5.9 pF, and hold misses of
up to 0.98 ns from ``u_steering.sample_data_q`` into the partitions.

The busiest spot of the east channel is the 10 um gap between the two queue
memories at (1,600, 1,180) um, which the report wires cross on their way to
the east edge. It routes clean.

Not checked here
----------------

DRC, LVS, IR drop, power and the other sign-off groups were not run on the
top.
