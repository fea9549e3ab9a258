Channel enable ECO on the routed top
====================================

Release 1.1 adds ``CHANNEL_ENABLE`` (specification, section "Channel enable
ECO (release 1.1)") as an ECO on the routed top of release 1.0. The start is
``build/gifhorn/final/gifhorn.odb`` as make rebuilds it from the release's
scripts, which gives the release's DEF, netlist and GDS bit for bit (same
sha256 as the release run's). ``flow/eco_channel_enable.tcl`` adds the
correction logic, ``flow/eco.tcl`` and ``flow/finish.tcl`` of the flow repair,
fill and extract it, and the GDS merge follows (``make eco-final``, about two
minutes on four threads). The figures below are from commit ``3d64663``'s
layout, whose sign-off is ``signoff/gifhorn_channel_enable.toml``.

What the ECO changes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Figure
     - ECO
     - Plan or limit
   * - Cells added (sign-off's ``cells_added``)
     - 334
     - at most 360
   * - Cells of the correction logic, synthesized alone at 3.0 ns
     - 303 (33 flops)
     - about 200 first estimated
   * - Released cells moved or removed
     - 0
     - 0
   * - Released cells resized
     - 2 (``hold6728``, ``hold6742``, delay cells sized down to buffers by
       the post-route ECO stage)
     -
   * - Nets rerouted (``nets_rerouted``)
     - 671
     - at most 700
   * - Setup WNS of the top, sign-off
     - +1.3726 ns (``m_axis_tdata[43]``)
     - at least +1.372 (release 1.0)
   * - Hold WNS of the top, sign-off
     - +0.1022 ns
     - at least +0.102 (release 1.0)
   * - Mean clock arrival at the top's registers, slow corner
     - 2.808 ns
     - 2.790 in release 1.0
   * - Largest insertion in flat timing, slow corner
     - 3.041 ns
     - 3.011 in release 1.0, cap 5.1
   * - Utilization of the logic areas, final cells
     - 67.8% (input area 80%)
     - 63.9% in release 1.0
   * - Top power under the virus
     - 369.4 mW
     - 369.1 in release 1.0

The new cells by kind are 47 ``inv_1``, 47 ``a22oi_1``, 36 ``o21ai_1``, 33
``sdfrbpq_1``, 31 ``buf_1``, 29 ``nand2_1``, 17 ``a21o_1``, 16 ``nor2_1``, 11
``nor2b_1``, 10 ``a21oi_1``, 8 ``buf_4``, 8 ``and2_1``, 7 ``buf_2``, 7
``nor3_1``, 6 ``nand2b_1``, 4 each of ``nand3_1``, ``xnor2_1`` and
``nand4_1``, 3 ``nor4_1``, 2 ``or2_1``, and one each of ``mux4_1``,
``and3_1``, ``or3_1`` and ``a221oi_1``. A metal-only version of this change
would have needed about 35 spare scan flops and 300 spare gates of these
kinds within about 150 um of steering, some 4,400 um2 or a fifth of the input
area, placed at release 1.0. The release placed no spare cells, so the ECO
places new ones and keeps only the released cells' places.

.. image:: eco_changed_area.png
   :alt: the input area and the west part of the report area, the added cells highlighted

The picture shows the input area (left) and the west edge of the report area
(right) of the ECO's final layout, with the added cells highlighted
(``make eco-picture``). A few cells that decode the BIST state and the
queue's status flags stand by the test logic at the south end, which they
read, and are outside the picture.

Scan chains of the top, after the ECO: chain 32 holds 179 flops, chain 33
holds 211 (178 and the 33 new flops, after ``u_config_decoder.cfg_data_q[10]``),
and chains 34 and 35 hold 178. The scan shift simulation passes through all 36
chains of the ECO netlist (``make eco-scan``).

Closing the timing
------------------

The first pass met timing in the flow but lost more than a nanosecond against
the release on the steering registers. Each later run found one cause in the
paths and the clock reports. Slacks are sign-off's at the slow corner, except
the first row, which is the flow's.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Run
     - Setup WNS
     - Cause found, fix for the next run
   * - Correction logic synthesized at 7.889 ns, cells at the centre of
       their neighbours
     - +0.32 (flow)
     - The saturating counter came out as a ripple chain of 16 weak gates.
       Synthesize at a tighter clock (5.0, then 3.0 ns).
   * - Released next states read by cells anywhere
     - +0.61 (flow)
     - The released D nets took long wires to the new gates, and the sample
       inputs were read at the west edge. Put each cell that drives a moved D
       pin or reads a released next state on that register, and read the
       samples after their buffer chain.
   * - New flops on nearby reset nets
     - +1.02 (flow)
     - Recovery from ``test_mode`` through the reset tree lost 0.3 ns. Give
       each cluster of eight flops one reset buffer.
   * - New leaves on the parents of nearby leaves
     - +1.253
     - A parent that also clocked ``out_data_q`` arrived later and cost the
       ``m_axis`` paths. Hang all new leaves on one branch buffer next to the
       driver of a trunk net that clocks no port register or memory.
   * - Cells legalized wherever rows were free
     - +0.98
     - Cells outside the fenced logic areas went to the repeater lanes, up
       to 200 um away. Join each cell to the nearest logic area with room,
       and spread them there with the placer, released cells locked.
   * - Valid input read by the count correction
     - +1.119
     - The new wire from the valid input's buffer in the west lane ran
       beside the clock's root wire, whose load rose from 153 to 160 fF and
       delayed every sink by about 20 ps. Compute the count after a disabled
       pop from the released count and the partition's ready bit instead.
   * - Final
     - +1.3726
     - Hold +0.1022 ns. All goals of the ECO's sign-off pass.

Two runs that did not help are kept out of the flow: the placer run on the
new cells before they joined logic areas spread them over the whole spine
(setup +0.65 ns, clock slew over its limit), and reading the samples through
buffers of their own at the west edge gave +0.89 ns. Forcing the new
steering flops into the input area failed legalization, since its free rows
are in pieces.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/gifhorn_channel_enable.toml`` on this layout gave
SIGNOFF PASS with 31 checks passed (rebuilt, faults and record not
applicable; the record was written in that run):

::

   PASS  frozen       6 of 6 items passed
           note: clock_tree: frozen.except allows 38 changes
   PASS  slack        90 of 90 items passed
           pass setup/func/slow_1p08V_125C: 1.3734 ns, m_axis_tready to u_report_queue.read_blocked_q$_DFF_PP0_/D
           pass output_setup/func/slow_1p08V_125C: 1.3726 ns, u_report_queue.out_data_q[43]$_DFFE_PP_/Q to m_axis_tdata[43]
           pass hold/func/fast_1p32V_m40C: 0.10217 ns, u_tap_crossing.u_status_synchronizer.stage1_q[0]... to ...stage2_q[0]...
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS gifhorn_channel_enable: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Equivalence of the ECO netlist with the patched RTL (``make equiv-eco``)
     - Equivalent in both steps, 800 registers paired; a changed added gate
       makes it fail (``make equiv-eco-fault``)
   * - Patched bench on the patched RTL and the ECO netlist (sign-off)
     - 16 of 16 items, all twelve runs pass
   * - Mutants of the patched RTL (sign-off)
     - 29 of 30 and 19 of 20 caught with the extra bench, 96.7% and 85.0%
       with the main bench alone. Two mutants fell in the new logic: the
       channel address compare stuck at 1 is caught, and
       ``channel_select_q`` without its reset was proved equivalent, since
       only a data beat reads it and an address beat always loads it first.
   * - Coverage of the patched RTL (sign-off)
     - 100% of lines, 99.8% of branches
   * - Scan shift (``make eco-scan``)
     - PASS, 36 chains, chain 33 of 211 flops
   * - Memory BIST on the ECO netlist (``make eco-mbist-gate``)
     - PASS, a stuck bit in a ring, a bank and a queue memory found, idle
       BIST 5,160 cycles
   * - Flat timing with the four release partitions (``make eco-flat-timing``)
     - PASS in every mode at both corners: setup +1.023 ns, hold +0.063 ns,
       as in release 1.0
   * - Block IR at 1.25 times virus power (``make eco-ir-block``)
     - 7.79 mV on VDD and 3.69 mV on VSS against 24 mV (record of the top's
       VSS drop)
   * - Views and read-back (``make eco-views eco-views-check``)
     - PASS
   * - Placed-design check on the final layout (``make eco-check-placed``)
     - FAIL, listed in ``signoff/pending``: 67.8% utilization against the
       placement target of 60% within 3 points (release 1.0's final layout
       reads 63.9% and fails the same way), and 7 of the 16 new count flops
       stand in the report area next to the input area

Open points
-----------

* Setup and hold meet the release's slack with 0.6 ps and 0.2 ps to spare.
* The clock's root wire carries about 5 fF more coupling from the 22 sample
  nets that are routed again, so every sink arrives about 15 ps later. The
  largest insertion grows from 3.011 to 3.041 ns against the cap of 5.1 ns.
* The top's VDD drop grows from 5.50 to 5.75 mV with the new straps, while
  VSS falls from 7.85 to 2.52 mV.
* Not run: dynamic IR, current density, and the kit's density and extra DRC
  rules, as for release 1.0.
