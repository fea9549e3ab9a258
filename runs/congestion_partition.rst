Routing margin in the partition's pin channels
==============================================

The six memories of the partition stand in a column on its west edge, in
facing pairs around three pin channels. The memories block Metal1 to Metal4,
so no vertical layer crosses the column, and any net with a pin in a channel
must leave it through the east mouth of the channel or round the west end of
the column, where the core margin was 3.84 um wide. Global routing of the
layouts of ``8a4caa0`` left 26 gcell edges with more wires than free tracks,
and a logically equal netlist with the arrays of the tracker and ring writer
packed did not route at all.

Cause
-----

We counted, from the DEF of the global route, the nets that have pins both
inside a channel and outside it. The bank channel of lane 1 had 337 such nets
against about 340 free tracks across its 72 um mouth (Metal3 and Metal5). The
placer had filled the spare rows of the channels with lane, crossbar and ring
writer logic and with the muxes next to the wrappers. Those cells pull
their other nets out through the mouth, and a lane cell in a bank channel
that reads the rings wired the ring channel to the bank channel round the
west end of the column. 23 of the edges have no capacity at all. They lie at
the pin edges of the banks in the channel of lane 1, in gcells that a memory
covers.

.. list-table::
   :header-rows: 1

   * - Channel
     - Nets through the mouth, before
     - After
   * - Rings
     - 297
     - 354 (channel 78.4 um tall in place of 64.26)
   * - Lane 1's banks
     - 337
     - 205
   * - Lane 0's banks
     - 252
     - 206

Fix
---

- Each channel is fenced for the wrapper cells of its two memories during
  global placement (``flow/channel_fences.tcl``). A wrapper cell that
  synthesis left unnamed stays in the channel only while all its neighbours
  are there, so a mux between a wrapper and the lanes waits at the mouth and
  only its output crosses. The fences go once the cells are placed, since
  the ties, the clock tree and repair add cells by their nets, and a fence
  pushed those out of the channel in a first trial (976 nets through the
  mouth of the ring channel).
- The ring channel takes the spare height of the column (78.4 um in place of
  64.26), because with the fence all ring pins but the ties cross its mouth.
- The column stands 4.8 um further in from the west edge of the core. Without
  that the packed netlist still left 4 edges over their free tracks there,
  from nets that leave the ring channel at its west end.

Results
-------

Global route at the same layer adjustments (Metal2 0.65, Metal3 0.5,
Metal4 and Metal5 0.15), after the route-stage repair.

.. list-table::
   :header-rows: 1

   * - Floorplan, netlist
     - Edges over adjusted capacity
     - Edges over free tracks
     - Tightest area
     - Setup, hold at global route (ns)
   * - ``8a4caa0``, unpacked
     - 2,347 (5,823 tracks)
     - 26
     - 134%, west margin at y = 547 um
     - +0.51, -0.19
   * - ``8a4caa0``, packed
     - global routing failed
     - 277
     - 171%, lane 1's bank channel
     -
   * - ``b39c939``, unpacked
     - 513 (1,211 tracks)
     - 0
     - 121%, rings' mouth
     - +0.65, +0.08
   * - ``b39c939``, packed (the RTL from ``e4ef6fa``)
     - 585 (1,351 tracks)
     - 0
     - 121%, rings' mouth
     - +0.54, +0.07

The pictures show each gcell edge that the congestion report of the router
lists, yellow at its adjusted capacity and red at twice that or with no
capacity, over the memories (``flow/congestion_picture.py``).

.. list-table::

   * - .. image:: congestion_partition_before.png
          :alt: before, unpacked netlist
     - .. image:: congestion_partition_packed_before.png
          :alt: before, packed netlist
     - .. image:: congestion_partition_after.png
          :alt: after, packed netlist
   * - Before, unpacked
     - Before, packed (failed)
     - After, packed

Since the packed netlist routes, the arrays of the tracker and ring writer
are packed in the RTL, and the rtl check of sign-off pairs all registers by
name without a ``[[retimed]]`` entry. The unpacked netlist with the new
floorplan is kept as a trial only (no detailed route). The trials ran from
copies of the flow in a scratch folder, each from floorplan to global route
with four threads. The mouth counts come from a scratch script that reads
the nets of the DEF and is not part of the flow.
