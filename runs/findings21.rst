Grid straps, status report delay and views read-back on release 2.0
===================================================================

Three weak checks of release 2.0 were tried on its layouts (``78750db``,
DEFs ``159ed505e6db...`` partition and ``563a79fdb211...`` top). The routing
margin has a record of its own ("Routing margin of release 2.0").

Straps that the grid stage does not draw
----------------------------------------

In the attempts on the partition's VSS hot spot (record "Release 2.0 layout
and closure", section "The partition's VSS hot spot") the grid stage was asked
for one more VSS strap 3.5 um clear of a bank memory's halo. pdngen did not
draw it and said nothing, so that layout equalled the first one.

The grid stage now keeps every ``define_pdn_grid`` and ``add_pdn_stripe``
request and counts the straps after pdngen. A request gives a strap at the
grid's corner plus the offset, then one every width and spacing across the
request's nets, repeated every pitch, at each place where the strap fits in
whole in the core or in the memory that the grid covers. A place counts as
drawn where a strap of one of the request's nets, of the requested width, is
centred on it. The stage stops when a place has no strap, when a request has
no place at all, or when a request has an option that the count does not
read. A macro grid without instances (the upright memories' grid at the top)
asks for nothing.

With the release settings both levels pass, and the rerun of the layout from
the grid stage on (``make final-partition final-top PLACE_CPUS=8-11``) gave
the release DEFs bit for bit::

  supply straps: core TopMetal1 5.0 um, 52 of 52 straps drawn        (partition)
  supply straps: memories Metal5 2.0 um, 94 of 94 straps drawn       (partition)
  supply straps: core TopMetal1 5.0 um, 118 of 118 straps drawn      (top)
  supply straps: core TopMetal2 16.0 um, 117 of 117 straps drawn     (top)
  supply straps: memories Metal5 2.0 um, no instances                (top)

To see it fail, a copy of the flow under ``build/strap_demo`` asked for the
extra strap of the hot-spot attempt, centred at x = 721.47 um::

  add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -nets VSS -offset 717.63 -pitch 50.0 -spacing 0 \
    -number_of_straps 1

pdngen printed exactly the same messages as for the release grid, and the
stage stopped::

  supply straps: core TopMetal1 5.0 um, 0 of 1 straps drawn
  supply straps: not drawn for: -grid core -layer TopMetal1 -width 5.0 -nets VSS -offset 717.63 -pitch 50.0 -spacing 0 -number_of_straps 1: {core at 721.47}
  Error: power_grid.tcl, 186 supply straps: 1 strap requests are not drawn in full

The count does not look at the Metal1 rails (``-followpins``), which
``check_power_grid`` covers, nor at the vias between the straps. Pieces that
pdngen cuts round a block count as drawn once any piece is centred on the
place.

Status report delay
-------------------

The interface specification (section "Reports") puts a status report on
``m_axis`` 7 cycles after the transfer of its data beat when the block is
idle. The bench checks this once, at the start of the ``mbist`` run.
``tests/status_delay/run.sh`` builds the bench in Verilator as sign-off does
and runs ``+test=mbist``, on a copy of the RTL under its build folder. With
``--delayed`` the copy gives the report merger each status request one cycle
late through an added register. ``rtl/`` is not touched.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench line
     - Verdict
   * - ``tests/status_delay/run.sh build/status_delay/delayed --delayed``
     - ``ERROR at cycle 24 (189336): a status report on an idle block reached
       m_axis 8 cycles after the data beat of its request, not 7``
     - ``BENCH FAIL: 1 errors in test mbist``
   * - ``tests/status_delay/run.sh build/status_delay/released``
     - ``status report on m_axis 7 cycles after its request``
     - ``BENCH PASS``

The delay is checked only in the ``mbist`` run, on an idle block. A late
report on a busy block is caught by no delay check. The other runs were not
run on the delayed copy.

Views read-back from one-corner sessions
----------------------------------------

Release 2.0 took only the top's latest clock sink from sessions with one
corner loaded. Every other figure came from sessions with the slow and fast
corners together. Now every read-back session loads one corner
(``views-MODE-CORNER`` and ``final-MODE-CORNER``, 8 and 10 sessions a
level), and the comparison refuses a figures file that holds a figure of
another corner.

``make views views-check PLACE_CPUS=8-11 VIEWS_CPUS=8-11`` on the release
layouts took 338 s, flat timing of the top included. The partition passes,
with the release read-back's figures within 0.001 ns. The top fails:

.. list-table::
   :header-rows: 1

   * - Top, fast corner
     - Both corners loaded (release)
     - One corner a session
   * - Earliest clk sink, every mode (ns)
     - 0.829
     - 0.402
   * - Latest clk sink, every mode (ns)
     - 1.144
     - 1.193 (flat timing 1.193)
   * - Setup WNS of the views, func, scan_capture, mbist (ns)
     - 3.083
     - 3.083
   * - Setup WNS of the final stage, committed constraints (ns)
     - 3.083
     - 3.081

::

  FAIL func setup_wns_fast_ns: 3.083 against 3.081 (tolerance 0.001 ns)
  FAIL scan_capture setup_wns_fast_ns: 3.083 against 3.081 (tolerance 0.001 ns)
  FAIL mbist setup_wns_fast_ns: 3.083 against 3.081 (tolerance 0.001 ns)
  views-check gifhorn: FAIL

The two-corner sessions had also read the fast corner's earliest sink
0.43 ns late. The 2 ps come from the port budgets. The committed constraints
count them from the register whose clock arrival lies nearest the mean over
the corners that the session has loaded, so the chosen register depends on
the corners. With both corners it is ``u_report_merger.head_q[11]``, which
the hand-off constraints name, with the fast corner alone
``u_report_merger.push_data_q[51]``, and with the slow corner alone
``u_report_merger.head_q[229]`` (within 0.001 ns at the slow corner). The
hand-off constraints of one file cannot follow both choices. The check was
left as it is. Which register the hand-off constraints should name, and
whether sign-off reads the committed constraints one corner at a time, is
still to be decided, so the read-back of the top stays open.

Not run
-------

Sign-off, the scan, reset and BIST simulations and CI were not run on these
changes. The layout rerun and the views ran on release 2.0's layouts only.
