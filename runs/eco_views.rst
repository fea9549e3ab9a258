Hand-off views of release 2.1
=============================

Release 2.1 changes the partition by a metal-only ECO (record "Release 2.1
miss flag ECO"). The top keeps release 2.0's layout and takes the ECO
partition's GDS and abstracts. ``make eco-views`` writes the hand-off views
of the ECO partition and of the top with it into
``build/views_eco/gifhorn_partition/`` and ``build/views_eco/gifhorn/``, and
``make eco-views-check`` reads them back into ``build/views_eco_check/``
as the release read-back does (record "Hand-off views and their
read-back"). The rules are the release's ``views_rule`` and
``views_check_rule``, called from ``eco/views.mk`` with the ECO's build
folders. The top's read-back also compares its latest clock sink with flat
timing of the ECO build (``build/gifhorn_eco/flat``).

Two things differ from the release targets. The layout stages, the views
netlist and the read-back of the ECO top must read the ECO partition's
final views, so ``views_rule`` and ``views_check_rule`` take the hard
blocks' views folder as the layout stages name it
(``FLOW_BLOCK_VIEWS=../gifhorn_partition_eco/final``), and
``flow/views_read.tcl`` reads a hard block's files from there when it is
set. The ECO top's final
stage is a copy of release 2.0's top without its router figures, so its
read-back shows the release top's routed figures (``--routed``) beside the
layout mode. Those rows are shown only and are not held to a tolerance.

Constraints at each corner
--------------------------

The top's read-back of release 2.0 failed by 2 ps of setup at the fast
corner (record "Grid straps, status report delay and views read-back on
release 2.0", section "Views read-back from one-corner sessions"). The
committed constraints count the port budgets from the register nearest the
mean clock arrival at the corners that the session has loaded. The hand-off
SDC of each mode was written with the slow and fast corners loaded together
and named ``u_report_merger.head_q[11]``, while a session with one corner
chooses another register at each corner.

Sign-off reads the committed constraints in one session for each mode and
corner. Its constraints as read in ``build/signoff/gifhorn.slack/timing``
name a different register at each of its three corners, so a single file per
mode cannot carry what sign-off reads. The hand-off set now holds one SDC for
each mode and corner (``LEVEL_MODE_CORNER.sdc``, 12 a level, beside the
Liberty and SPEF of each corner). Each is written by ``flow/views_sdc.tcl``
in a session with that corner alone, and the script stops if more than one
corner is loaded. Every view session of the read-back reads its own mode's
and corner's file, and ``flow/views_check.py`` fails a session that read any
other. The manifest gives each file's mode and corner in two columns.

The committed constraints, both layouts and release 2.0's sign-off figures
are unchanged. The DEFs were the release ones before and after every run
here (sha256 ``159ed505e6db...`` partition, ``563a79fdb211...`` top, the
ECO top's equal to the top's, and ``2c64cf2736af...`` the third mapping's ECO partition),
and ``make -q eco-partition eco-top`` found nothing to do afterwards. Sign-off's
slack check rerun on release 2.0's top gave setup +1.734034 ns and hold
+0.112014 ns, the figures of the records.

Reference registers of the top's ``func`` constraints:

.. list-table::
   :header-rows: 1

   * - Corner
     - Two corners loaded (before)
     - One corner a session (hand-off now)
     - Sign-off
   * - Slow
     - ``head_q[11]``
     - ``head_q[229]``
     - ``head_q[81]``
   * - Typical
     - ``head_q[11]``
     - ``push_data_q[60]``
     - ``head_q[67]``
   * - Fast
     - ``head_q[11]``
     - ``push_data_q[51]``
     - ``push_data_q[11]``

The registers differ from sign-off's because sign-off extracts the
parasitics afresh, and a register's clock arrival moves by a few ps between
the two extractions. Read with the flow's parasitics, which are the hand-off
SPEF, the new files equal the committed constraints to the printed digit.
The same script run on sign-off's parasitics chose sign-off's registers at
the slow and fast corners, for ``clk`` and ``tck`` alike, and that read gave
sign-off's figures. Top, ``func``, setup and hold in ns:

.. list-table::
   :header-rows: 1

   * - Constraints and parasitics
     - Slow
     - Fast
   * - Committed, one corner a session, flow's parasitics (final stage)
     - +1.733, +0.355
     - +3.081, +0.111
   * - Two-corner hand-off file, flow's parasitics (before)
     - +1.734, +0.355
     - +3.083, +0.111
   * - One-corner hand-off files, flow's parasitics (now)
     - +1.733, +0.355
     - +3.081, +0.111
   * - Two-corner hand-off file, sign-off's parasitics
     - +1.733, +0.351
     - +3.073, +0.113
   * - One-corner hand-off files, sign-off's parasitics
     - +1.738, +0.351
     - +3.071, +0.113
   * - Files written on sign-off's parasitics, read on them
     - +1.734, +0.350
     - +3.071, +0.112
   * - Sign-off
     - +1.734034, +0.350189
     - +3.070646, +0.112014

The views therefore read back equal to what sign-off reads on the views'
own parasitics. Sign-off's own figures differ by its extraction, by 10 ps of
setup at the fast corner and by up to 4 ps through the register that the
extraction picks. To equal them to the digit the hand-off would have to take
sign-off's parasitics as its SPEF and write the SDC on them, which ties the
views to a sign-off run and leaves the Liberty views on the flow's
extraction. That was not done.

The old method also misses on the ECO partition. Its two-corner ``func``
file gave +3.031 ns of setup at the fast corner where the final stage gives
+3.028 ns, and on release 2.0's partition both read +3.027 ns.

Runs
----

The runs in the table below started from an empty build folder at commit
``356797e`` with the changes of this record, on the third mapping's ECO
layout, which the manifests mark as ``+modified``. Every run after the
first was pinned to core 14 (``taskset -c 14`` on make and
``VIEWS_CPUS=14``). In the first, make was pinned only after both levels had
been synthesized, so synthesis ran on all cores at four threads, while the
layout stages ran on core 14 through ``PLACE_CPUS``. The figures under
Results come from the last run, ``make views views-check eco-views
eco-views-check`` on two cores (``VIEWS_CPUS=12-13``, 805 s) on the fourth
mapping's layout, after the hard blocks' views folder was moved into
``flow/views_read.tcl``; all four read-backs passed.

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time
     - Result
   * - ``make eco-partition eco-top PLACE_CPUS=14 LAYOUT_THREADS=1 VIEWS_CPUS=14``
     - 237 s
     - both levels of release 2.0 and the ECO, the layout tools reusing earlier results
   * - ``make eco-views VIEWS_CPUS=14``
     - 147 s
     - 22 files and a manifest a level
   * - ``make eco-views-check VIEWS_CPUS=14``
     - 302 s, with the ECO's flat timing
     - PASS at both levels
   * - ``make eco-views eco-views-check VIEWS_CPUS=14``, views up to date
     - 260 s
     - PASS at both levels
   * - ``make views views-check VIEWS_CPUS=14``
     - 483 s, with release 2.0's flat timing
     - PASS at both levels
   * - ``make eco-views eco-views-check VIEWS_CPUS=14``, after a comment in ``flow/views_sdc.tcl`` changed
     - 385 s
     - PASS at both levels, every SDC as before
   * - ``make views views-check VIEWS_CPUS=14``, likewise
     - 388 s
     - PASS at both levels, every SDC as before
   * - ``signoff run signoff/gifhorn.toml --only slack -j 1``
     - 62 s
     - the records' setup and hold

``make eco-flat-timing`` then passed its own check (8 runs, 0 misses).

Results
-------

Every session of both read-backs read its constraints without a warning and
listed only the known ``check_setup`` items (1 in the partition, 6 at the
top). The views equalled the final stage to the printed digit in every
figure, mode and corner. ``func`` at the views, in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 2.0
     - Partition 2.1
     - Top 2.0
     - Top 2.1
   * - Setup, slow
     - +1.138
     - +0.535
     - +1.733
     - +1.733
   * - Hold, slow
     - +0.378
     - +0.329
     - +0.355
     - +0.355
   * - Setup, fast
     - +3.027
     - +3.028
     - +3.081
     - +3.081
   * - Hold, fast
     - +0.134
     - +0.107
     - +0.111
     - +0.111
   * - Latency, slow
     - 0.691 to 1.765
     - 0.696 to 1.774
     - 0.998 to 2.933
     - 0.998 to 2.933
   * - Latency, fast
     - 0.289 to 0.725
     - 0.295 to 0.729
     - 0.402 to 1.193
     - 0.402 to 1.193
   * - Unannotated drivers
     - 968
     - 705
     - 550
     - 550

``scan_shift`` at 40 ns gives +5.605 and +6.989 ns of setup in release
2.0's partition, +5.602 and +6.988 in the ECO partition, and +3.031 and
+5.898 at the top in both releases. ``scan_capture`` and ``mbist`` equal
``func``. The top's latest sink is 2.933 ns at the slow corner against flat
timing's 2.934, and 1.193 ns at the fast corner in both, for each mode.

The ECO partition loses 0.603 ns of setup at the slow corner, as its record
gives (+0.535 ns in the flow and in flat timing). The top's figures equal
release 2.0's because its worst paths stay inside the top. Its paths at the
partition's pins do move with the ECO partition's Liberty: on the third
mapping's layout, the hold slack into ``u_partition1/sample_valid`` at the
fast corner went from +0.342 to +0.339 ns, and the setup slack from a
partition output to ``scan_out[1]`` from +4.565 to +4.554 ns.

The router's own figures beside the read-back's layout mode (shown only):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - Partition 2.1, open timer
     - +0.535
     - +0.329
     - +2.689
     - +0.107
   * - Partition 2.1, routed run
     - +0.535
     - +0.329
     - +2.691
     - +0.107
   * - Top, open timer (2.0 and 2.1)
     - +1.733
     - +0.355
     - +3.081
     - +0.009
   * - Top 2.0, routed run
     - +1.610
     - +0.354
     - +3.033
     - +0.001

Summary lines::

   views-check gifhorn_partition: PASS      (release 2.0)
   views-check gifhorn: PASS                (release 2.0)
   views-check gifhorn_partition: PASS      (ECO)
   views-check gifhorn: PASS                (ECO)

Checks seen to fail
-------------------

The comparison failed on a copy of release 2.0's top read-back whose
``views-func-fast`` session had read the old two-corner file::

   FAIL cannot check: .../views-func-fast: read .../gifhorn_func.sdc, not gifhorn_func_fast.sdc
   views-check gifhorn: FAIL

With that session's constraint list renamed to the expected file, the
figures failed instead::

   func setup_wns_fast_ns                           3.083     3.081  +0.002 FAIL
   views-check gifhorn: FAIL

``flow/views_sdc.tcl`` stopped with both corners loaded (``VIEWS_CORNERS
must name the one corner``), the manifest stopped on a folder that still
held a ``gifhorn_func.sdc`` (``gifhorn_func.sdc is no view of gifhorn``),
and a final session whose block views folder did not exist stopped at the
partition's LEF.

Not run
-------

The typical corner's SDC, Liberty and parasitics were written but not read
back. The GDS, LEF and supply netlist were copied or written but not read
back, and no DRC or LVS ran on them. Sign-off's slack check ran on release
2.0's top only, not on the ECO configurations. The change of the partition's
unannotated drivers (968 to 705) was not looked into. The layouts were
rebuilt with ``LAYOUT_THREADS=1`` and came out equal to the release DEFs
only as the layout tools reused earlier results. A rebuild at one thread
without them was not tried. CI was not run.
