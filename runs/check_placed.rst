Placed-design check on bad layouts
==================================

``flow/check_placed.tcl`` holds a placed DEF and the settings of the flow to
the floorplan and scan targets. To see it fail, we edited copies of the
placed partition DEF from commit 32d3f27 by hand, one fault each, and ran the
check on them (``FLOW_DESIGN=gifhorn_partition CHECK_DEF=...``). The clean
DEF passes all ten items.

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - Item that failed
     - Exit
   * - ``g_bank[0].u_bank.u_macro`` turned from FS to N
     - ``macro_orientation``: "g_bank\[0\].u_bank.u_macro pins bottom,
       g_bank\[1\].u_bank.u_macro pins bottom"
     - 1
   * - Pin ``sample_valid`` moved to x = 0.36 um
     - ``pin_sides``: "sample_valid on left, not right"
     - 1
   * - ``scan_in[0]`` net cut from its first flop
     - ``scan_chains``: "8 chains of 0 452 452 452 452 451 451 451 flops;
       chain lengths differ by 452; 452 of 3613 scan flops on no chain"
     - 1

Each run ended with ``9 passed, 1 failed``.

Once the top had logic areas, two edited copies of its placed DEF tried the
items that read them.

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - Items that failed
     - Exit
   * - ``u_mbist_controller.address_out_q[0]`` moved into the report area
     - ``logic_areas``: "1 strays {u_mbist_controller.address_out_q\[0\]$_DFFE_PP0P_
       outside test}"
     - 1
   * - Regions removed from the DEF
     - ``utilization`` with "0.0% of the logic areas' rows", and
       ``logic_areas`` with "no area report in the layout" and the same for
       input and test
     - 1

On a real layout the check caught the queue memories of the top turned to
R90 before we did (``u_report_queue.u_memory_high.u_macro pins face right``),
as the record "Top placement" describes.

The check reads no routing yet. Signal wires above the top layer are not
looked at, only the settings and the layers of the pins.
