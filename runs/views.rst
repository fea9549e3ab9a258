Hand-off views and their read-back
==================================

``make views`` fills ``build/views/gifhorn/`` and
``build/views/gifhorn_partition/`` from the final stage of each level (rules
in ``flow/views.mk``). The GDS, the LEF abstract, the netlist, each corner's
Liberty and each corner's parasitics are copies of the final stage's files.
The Liberty views were written by the final stage, one corner a session, from
a copy of the constraints without ``set_driving_cell``. The netlist with
supply connections is written from the final database, and each mode's SDC
at each corner is made by ``flow/views_sdc.tcl`` (one SDC a mode until
release 2.1, record "Hand-off views of release 2.1"). A ``manifest.csv`` in each folder gives every
file's kind, corner or mode, size, sha256 and the commit the views were made
at.

.. list-table::
   :header-rows: 1

   * - File
     - Kind
     - Made by
   * - ``LEVEL.gds``, ``LEVEL.lef``, ``LEVEL.v``
     - layout, abstract, netlist
     - copy of the final stage
   * - ``LEVEL_pg.v``
     - netlist with ``VDD`` and ``VSS``
     - ``flow/views_netlist.tcl`` on the final database
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Liberty
     - copy of the final stage
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics
     - copy of the final stage
   * - ``LEVEL_func_slow.sdc`` and so on, each mode at each corner
     - constraints
     - ``flow/views_sdc.tcl``

The parasitics are the flow's one extraction. The slow and fast files differ
from the typical one only in their ``*C_UNIT`` line (1.12 and 0.88 pF), which
is how sign-off reads the maximum and minimum RC of the IHP rules. Resistance
is the same in all three.

Standalone constraints
----------------------

The SDC of each mode is the committed one (``flow/sdc/LEVEL.sdc`` and
``LEVEL_scan.sdc`` with ``SDC_MODE`` set) run in ``openroad`` on the routed
level. The sign-off helper's ``at_mean_arrival`` is resolved there, with the
one corner of the file loaded (with the slow and fast corners together
until release 2.1). Every constraint command that runs is written
out with its numbers and objects resolved, under the comments above it in the
source. The port budgets then stand as numbers against a named register
(``-reference_pin``), and nothing sources ``/opt/signoff``. A branch that the
mode does not take leaves nothing behind. The script checks that each object
name it writes finds the same objects again, and it stops on a query that
matches nothing. A few lines of ``gifhorn_func.sdc``::

   # Reports to the allocator, east edge
   set_input_delay -clock clk -reference_pin [get_pins {u_report_merger.head_q[8]$_DFFE_PP_/CLK}] -max 3.85 [get_ports m_axis_tready]
   ...
   # Resets
   # rst_n and trst_n are asserted asynchronously, so they take no input delay. ...
   set_max_delay 7.889 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
   set_false_path -hold -from [get_ports {rst_n trst_n}]

Two settings in the committed SDCs serve the layout stages only, and both sit
in the ``layout`` mode, which no hand-off file takes. One is the mode itself,
which leaves ``test_mode`` and ``scan_en`` free so that repair also sees the
shift paths at the functional period. The other is the top's 0.3 ns hold
margin on its ``clk`` inputs (``gifhorn_scan.sdc``), which makes repair pad
them for flat timing. The driving cell, the 20 fF load, the fanout limit of 8
and the 5% derates are budgets or sign-off limits, so they stay. The
hand-off files add ``set_propagated_clock [all_clocks]``, which the flow and
sign-off set after reading the constraints.

Read-back
---------

``make views-check`` reads each level back in fresh ``openroad`` sessions, one
a mode, with the slow and fast corners. It reads the views with their own SDC,
and the final stage's files with the committed SDC through the sign-off
helper, as the flow does (layout mode too). ``flow/views_check.py`` then
compares them. The block is read with the partitions' Liberty views, as
sign-off reads it. It was not read flat, because the open timer does not join
the parasitics of a net that crosses a partition's edge. Read flat with
``read_spef -path``, the net from ``u_partition2``'s ``sample_ready`` to the
top saw 0.003 pF in place of 0.159 pF, and a hold path through it read
+0.046 ns where the flow's timer reads +0.912 ns. The partition's inside is
checked by the partition's own read-back instead.

The check fails on any of these:

- a warning while a view's constraints are read (an object that matches
  nothing, an unknown clock)
- a ``check_setup`` item other than the known ones below
- a slack, TNS or clock latency of the views more than 0.001 ns from the final
  stage in the same mode and corner
- a layout-mode slack of the final stage more than 0.010 ns from
  ``final/figures.txt``, or a clock latency more than 0.010 ns from
  ``final/clock_latency.rpt`` (slow) or, for the block, from flat timing's
  latest top-level sink (``flat/MODE-CORNER/clock_pins.tsv``)

``check_setup`` lists the same items for the views and for the committed
constraints. They are ``rst_n`` and ``trst_n`` without input delay, since
set_max_delay bounds them instead, and at the block each partition's
``rst_n`` pin as an unconstrained endpoint. The partition's Liberty view has
no check on that pin, because the partition times its reset inside. Flat
timing does time the wire from ``rst_n`` to the partitions, but a chip team
reading the block with the partitions' Liberty views will not.

Results
-------

The figures below come from ``make views views-check`` in the release run
of release 1.0 (record "Release 1.0"), on the clean clone of commit
``07d2c0e``, after its whole sign-off runs and flat timing on the same
layouts. The manifests name that commit. An earlier run at ``1d61a32`` on
the same layouts gave the same figures to the printed digit. Slack and
latency are in ns, and TNS was 0 everywhere.

Warnings while the constraints were read: 0 in every session of both levels.
Unexplained ``check_setup`` items: 0. The views matched the final stage to
the printed digit (0.000 difference) in every figure, mode and corner of both
levels.

Block with the partitions' Liberty views, func mode (scan_capture and mbist
give the same figures, scan_shift at 40 ns gives +3.839 and +6.208 setup):

.. list-table::
   :header-rows: 1

   * - Figure
     - Views (func)
     - Final stage, layout mode, open timer
     - Routed run (``final/figures.txt``, layout mode)
     - Flat timing (func)
   * - Setup, slow
     - +1.373
     - +1.328
     - +1.312
     - +1.023 (inside a partition)
   * - Hold, slow
     - +0.316
     - +0.316
     - +0.316
     - +0.167 (inside a partition)
   * - Setup, fast
     - +2.920
     - +2.920
     - +2.913
     - +2.865
   * - Hold, fast
     - +0.104
     - +0.009
     - +0.015
     - +0.063 (inside a partition)
   * - Latency, slow
     - 1.162 to 3.010
     -
     - 1.09 to 3.01 (``clock_latency.rpt``)
     - latest top-level sink 3.011
   * - Latency, fast
     - 0.853 to 1.195
     -
     -
     - latest top-level sink 1.195

The earliest sink of the block read this way is a partition's ``clk`` pin,
and the latest is ``u_report_merger.head_q[119]``. Layout mode and func differ
as expected. The layout mode's hold margin sets the fast hold (+0.009 against
+0.104), and its free test pins time more paths at the functional period,
which cost 0.045 ns of setup at the slow corner.

Partition, its own views, func mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - Views (func)
     - Final stage, layout mode, open timer
     - Routed run (layout mode)
   * - Setup, slow
     - +1.023
     - +0.864
     - +0.842
   * - Hold, slow
     - +0.167
     - +0.167
     - +0.167
   * - Setup, fast
     - +2.912
     - +2.556
     - +2.550
   * - Hold, fast
     - +0.063
     - +0.063
     - +0.063
   * - Latency, slow
     - 0.802 to 1.776
     -
     - 0.80 to 1.78

The block's worst slack over both reads is the smaller of the two levels'.
That is +1.023 setup and +0.167 hold at the slow corner and +0.063 hold at the
fast one, the flat figures exactly. Flat setup at the fast corner is +2.865
against +2.912, on ``m_axis_tdata[43]``. Flat timing counts that output's
budget from the mean arrival over every register of the block, and its
reference register lies inside ``u_partition1``. The views count it from the
mean over the top's own registers, as sign-off does.

Misses
------

``make views-check`` fails on the current layouts with three differences
between the open timer and the router's own timer, none of them in the views:

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Open timer
     - Routed run
     - Difference
   * - block
     - setup, slow, layout mode
     - +1.328
     - +1.312
     - +0.016
   * - block
     - earliest clk sink, slow
     - 1.162 (``u_partition0/clk``)
     - 1.09 (``u_partition3/clk``)
     - +0.072
   * - partition
     - setup, slow, layout mode
     - +0.864
     - +0.842
     - +0.022

The 0.010 ns tolerance was set from the first layouts, where these
differences were 0.007 ns at most. The two timers differ in their delays and
in the sign-off helper's branch that each one runs. On the layouts before this
rebuild, the router's session counted the partition's port budgets from
another register (``g_bank[2].u_bank.write_data_q[3]``, 0.136 ns later at the
fast corner than the open timer's choice), and its hold then differed by up
to 0.069 ns. The tolerance stays until these differences are understood. The
partition-pin latency needs a look at how each timer treats a clock pin of a
Liberty view.

The check was seen to fail once on a bad input. A copy of the block's views
had ``m_axis_tready`` misspelled as ``m_axis_tredy`` in ``gifhorn_func.sdc``
(``VIEWS_ROOT=build/views_bad``)::

   views-func                                     2   1   6    16
   func setup_wns_slow_ns                           1.378     1.373  +0.005 FAIL
   func setup_wns_fast_ns                           2.948     2.920  +0.028 FAIL
   FAIL views-func: [WARNING STA-0366] port 'm_axis_tredy' not found.
   FAIL views-func: [WARNING STA-0366] port 'm_axis_tredy' not found.
   FAIL views-func: Warning: There are 3 input ports missing set_input_delay. m_axis_tready
   views-check gifhorn: FAIL

The three misses below failed in that run as well.

It also failed on the partition's views when they had been copied just before
that level's final stage was rebuilt: setup at the slow corner was 0.581 ns
away from the final stage.

Not checked
-----------

The GDS, LEF and the netlist with supply connections were copied or written
but not read back. No LVS or DRC was run on them. The typical Liberty and
parasitics were not timed, and neither was any view in a timer other than
OpenSTA. The block was not read flat in the open timer (see above). The
partition's Liberty views were checked only through the block's read-back,
and not against the partition's netlist. The 16 drivers without parasitics at
the block (``u_partitionN/report_data[60..63]``) and the 128 in the partition
were the same in every session, and were not looked into further.
