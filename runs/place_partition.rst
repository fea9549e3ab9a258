Partition placement
===================

The partition netlist synthesized from commit 55bfa99 (26,563 cells, 3,613
flops) ran through ``make place-partition`` at commit 32d3f27, with four
threads on four pinned cores. Slack is at the slow corner with ideal clocks,
5% derates and 0.23 ns of setup uncertainty, from the flow's constraints in
the functional mode. Parasitics are placement estimates.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (with repair buffers and trees)
     - 29,704
   * - Cell area
     - 466,286 um2
   * - Utilization of the rows (core less macros and halos)
     - 62.9% (target 63%)
   * - WNS / TNS, functional mode
     - +0.549 / 0 ns
   * - WNS / TNS, layout mode (test pins free)
     - +0.55 / 0 ns
   * - Slew, capacitance and fanout misses
     - 0
   * - Scan chains
     - 8 of 452 or 451 flops
   * - Run time, floorplan to placed reports
     - 20 s (global placement 12.7 s, stitching and repair 5.0 s)
   * - Run time, three timing views and the abstract
     - 3 s

The worst path is the ring read, as the section "Memory read paths" of the
Gifhorn-PDB specification expects (0.43 to 0.60 ns estimated)::

    ^ g_ring[0].u_ring.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
    ^ g_ring[0].u_ring.u_macro/A_DOUT[47]          6.772    6.772
    ^ g_ring[0].u_ring.read_data_q[47]$_DFF_P_/D   0.001    6.773
      library setup time                          -0.337    7.322
                                                            0.549   slack (MET)

The worst paths between registers are the multipliers of the lanes, at +0.667
ns (``g_lane[1].u_lane.u_reference.weight_imag_q[1]`` to
``g_lane[1].u_lane.u_multiplier.product_ii_q[30]``).

.. image:: placed_partition.png

The picture shows the placement density, with the macro column on the west
edge and the three pin channels between the facing pairs.

What decided the flow
---------------------

**Read registers far from their pins.** On the first placement a ring read
register stood 350 um from its pin, pulled by its enable, its output and its
clock towards the lanes. After a fix below one register was still 260 um
along the channel from its pin and missed by 0.69 ns. The read path has no
time for wire. After global placement each read register and the cells
between it and a memory output are therefore moved to the pin, just outside
the edge of the memory, and detailed placement settles them.

**Fences in the pin channels.** We first held the wrapper cells of each pair
in its channel with a region. Synthesis keeps the wrapper names on registers
only, and the legalizer evicted the unnamed BIST and write logic of the
wrappers from the fenced channel. 148 cells moved over 100 um (up to 925 um),
wire length rose 47%, and bank inputs missed their 0.595 ns slew limit. The
fences were removed. The pin move alone keeps the read registers at their
pins.

**Inverter chains in global placement.** With the fences, the buffering in
the placer strung 30 inverters on a BIST select net (-7.48 ns). Global
placement now only places, and repair follows after stitching.

**Scan enable chain.** Repair strung the 3,600 scan enable loads into chains
of up to 40 buffers, -8.41 ns in the layout mode where ``scan_en`` is timed as
data. The stitching stage now builds a tree of clusters of eight by location
for ``scan_en`` (518 buffers, three levels) and for the widest reset net (413
buffers).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS func (ns)
     - Layout mode (ns)
     - Legalization
   * - No fences, no pin move (earlier netlist)
     - +0.12
     - not read
     - not read
   * - Fences (lost by the scan swap), placer buffering
     - -0.70
     - not read
     - not read
   * - Fences kept through the swap, placer buffering
     - -7.48
     - not read
     - not read
   * - Fences, repair after stitching
     - -0.69
     - not read
     - not read
   * - Fences, pin move (earlier netlist)
     - +0.37
     - +0.37
     - not read
   * - Fences, pin move, platform views
     - +0.16
     - -8.41
     - 925 um max, wire +47%
   * - Scan enable and reset trees, no fences
     - +0.55
     - +0.55
     - 158 um max, wire +3%

The runs before the last two used the Liberty and LEF of the PDK. The flow
now reads the views that sign-off reads (the technology and cell views of
the flow platform), except the Liberty of the memories, which comes from the
PDK because the copy in the platform gives the ring outputs a capacitance
limit of 6.4e-14 pF.

Checks
------

``make check-placed-partition`` passes all ten items (placement,
utilization and its setting, keep-outs, pin sides, ``clk`` at the middle of
the east edge, three facing pairs, chains and their setting, routing
layers). The early sign-off run on the placed DEF gives SIGNOFF PARTIAL with
sdc 42, constrained 33 and exceptions 3 passed.

Not checked here: hold (the clocks are ideal, and repair added five hold
buffers at memory inputs that the tree will change), routability, IR drop,
and timing at the fast corner.

Metal5 over the cells
---------------------

The grid puts Metal5 straps over the memories only, where they cross the
upright Metal4 supply bars of the memories and carry them up to TopMetal1. In
the IHP stack Metal5 runs horizontally, like the Metal1 rails, so over the
cells a Metal5 strap is parallel to the rails and crosses none of them. The
rails already take their supply from the upright TopMetal1 straps through a
via stack at every crossing (1,998 stacks on VDD and 2,026 on VSS in this
partition). Straps along them add no path that the grid lacks, and they take
horizontal tracks where the mouths of the pin channels are already the
busiest.

We tried it on the scanned database of this run, with the Metal5 straps of
the memory grid (2 um on a 20 um pitch) repeated in the core grid.

.. list-table::
   :header-rows: 1

   * - Core grid
     - pdngen
   * - Metal1 rails, TopMetal1 straps (as built)
     - grid built, all shapes of VDD and VSS connected
   * - Metal5 straps as well, joined to Metal1 and TopMetal1
     - stops with PDN-0179 "Unable to repair all channels", after 22
       PDN-0178 warnings of Metal1 channels between the straps
   * - Metal5 straps as well, joined to TopMetal1 only
     - stops with PDN-0179 the same way

pdngen joins two layers only where their shapes cross, so a strap along the
rails reaches a rail only where it lies right on top of it, and the tool
then finds rows between the straps that the Metal5 layer leaves unjoined.
The straps therefore stay over the memories. The section "Power grid" of
the Gifhorn-PDB specification, which put them "over the macros too" at the
time of this run, should say that they stand over the macros only.
