=========================
Gifhorn-PDB design review
=========================

The plan was reviewed before any design work by reviewers who had only the
block implementation specification and the plan. They worked concrete cases
through it, recomputed its budgets and reported only faults that they could
show with a failing case. Rows R1 to R11 are that review. Rows R12 to R15
were found in a later reading of the plan. Rows R16 to R24 come from a
review of the first signed-off layouts (``8a4caa0``), which read the
records, constraints, floorplan scripts, layout pictures and this table
without running a flow. Rows R25 to R33 come from a review of the plan of
the channel enable ECO (release 1.1), given with the requirements and the
two specifications only. Rows R34 to R43 come from a review of the release
2.0 plan (spare cells, supply pins, grid and floorplan changes), given with
the requirements and the two specifications only, before any layout of the
respin. Rows R44 to R52 come from a review of the release 2.1 ECO plan. Rows
R53 to R67 come from a review of the release 3.0 plan (specification,
section "Speed grades") and its first constraints, configurations and
clock scripts, given with the requirements and the architecture only,
before the sign-off runs of the 3.0 layout. Rows R68 to R70 are faults of
release 3.0 that a test through the block's ports showed after its release.
Row R71 is a fault of release 3.1.1's layout that a run of the kit's
recommended rules showed after its release. Every fix below is in the
Gifhorn-PDB specification and the interface specification. The status of a
row stays planned until its test or run has passed. The statuses below come
from the testbench runs and the records in the runs folder at the trial netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 18 8

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - serious
     - A tone filling exactly windows k to k+3 was not reported until k+4,
       because window k had no earlier window to agree with. A 12-upchirp
       preamble gave two reports.
     - A preamble is four consecutive qualifying windows, each within one bin
       of the one before. The report goes out with the fourth, and a
       hold-off bit (28 bits per context) blocks further reports until the
       run breaks.
     - ``+test=preamble_sf5`` and ``+test=preamble_sf9``: tones of exactly
       four windows and of 12 upchirps at SF5 and SF9, one report each
     - passes on the RTL
   * - R2
     - serious
     - At full lane duty a bank port still idled in about a fifth of the
       cycles (dechirp cycles only write, read-out cycles only read), and the
       rings far more often. IR would have been signed off against a lighter
       load than the specification's virus on the hottest edge.
     - The exercise bit turns every idle memory port cycle into a discarded
       read or a fully masked write and holds every clock gate open. The
       virus sets it.
     - ``+test=virus``. The virus record shows from the activity that every
       memory is enabled in every cycle of the power window, with the power
       with and without the bit.
     - passes: activity in every cycle (record "Virus activity"); partition
       power 89.12 mW with the bit and 47.56 mW without it (record "Power
       and IR drop under the virus")
   * - R3
     - serious
     - At ``LANES = 1`` steering still sent local channels 2 and 3 to a
       one-lane partition, and the first such beat held ``s_axis_tready`` low
       for all 16 channels. At 3 the macro column (about 1,720 um) does not
       fit a 1,150 um partition.
     - Steering, memories, contexts and BIST scale with ``LANES``. Beats for
       unserved channels are accepted, dropped and counted. Only 2 meets 16
       channels and 26 SRAMs, and 3 cannot fit 7 mm2.
     - Synthesis at ``LANES`` 1, 2 and 3 in the runs records. A simulation of
       our own at ``LANES = 1`` checks that unserved channels never stall the
       stream.
     - passes: LANES = 1 simulation, and synthesis at 1, 2 and 3 lanes
   * - R4
     - serious
     - ``trst_n`` during the cycles that a command spent in the synchronizer
       cleared its data under the capturing edge. ``rst_n`` alone made a
       false request edge that ran the last command again. Power-up with only
       ``rst_n`` could leave the block in BIST with ``s_axis_tready`` low.
     - Request and acknowledge with the data held until the acknowledge. The
       synchronized ``trst_n`` cancels a pending request, and the ``clk``
       side takes its last-seen request after reset. BIST starts only on an
       update of its control register, and power-up asserts both resets.
     - ``+test=resets``: each reset alone and both together at minimum length,
       from a random start state, in each cycle of a command's crossing, and
       an access in the first cycle after release
     - passes on the RTL
   * - R5
     - moderate
     - The duty figure counted only dechirps and butterflies (45 of 78
       cycles), so saturation was put at 1.7 times the channelizer's rate.
     - Figures restated with read-out and stage-end waits. The specification
       now counts a wait at every stage end, which gives 62.5 of 78 cycles
       (80%) and 1.25 times.
     - ``+test=workload`` prints ``FIGURE samples_per_kcycle`` and each
       lane's busy share
     - passes on the RTL: 259.1 samples per 1,000 cycles
   * - R6
     - moderate
     - Entering BIST lost results still in the nine-cycle loop or wrote them
       over the March patterns. Leaving it, the lanes transformed BIST data,
       which pulled the noise means toward zero so that noise passed the
       threshold.
     - BIST takes the memories after the loops drain. Handing them back
       resets the functional state (rings empty, contexts cleared).
     - ``+test=mbist`` starts BIST in mid-traffic and checks that the first
       report after it comes from fresh samples only
     - passes on the RTL
   * - R7
     - moderate
     - With ``m_axis_tready`` held low long enough to fill the 256-entry
       queue, the tracker held its report, the lanes stalled and
       ``s_axis_tready`` fell for every channel and for configuration.
     - The tracker never stalls a lane. A report that cannot be sent is
       dropped and counted, and the count goes out in the next report.
     - ``+test=backpressure`` holds ``m_axis_tready`` low past a full queue
       and checks the drop counts and that samples keep flowing
     - passes on the RTL
   * - R8
     - moderate
     - A top register clocked at the trunk launches about 1.2 ns before a
       partition's input register at the fast corner, so hold failed on every
       registered partition input. A partition signed off with a large
       minimum input delay passes alone and fails only flat.
     - The top's registers on partition paths take a branch balanced to the
       partitions' insertion, and the partitions' input budgets take a
       minimum delay of 0.
     - Flat timing across the hierarchy at the fast corner, from the first
       full pass
     - passes: flat timing in every mode at both corners, hold +0.063 ns at
       the fast corner and +0.227 ns across the partitions' edges, after the
       top's inputs were padded for the flat port budget (record "Flat timing
       across both levels")
   * - R9
     - moderate
     - The top's own cells draw under a tenth of the current that the taps
       carry, so a top run at its own power alone would read a drop about ten
       times too small.
     - The top's run loads each partition's supply pins with that
       partition's virus power.
     - The top's IR record states the partition power it included
     - passes: the top's 369.1 mW include 4 x 89.12 mW of the partitions'
       own runs; drop 0.459% (VDD) and 0.654% (VSS) at the top (record
       "Power and IR drop under the virus")
   * - R10
     - moderate
     - Every point of flop share moves the die by about 0.1 mm2 (11% gives
       6.9 mm2 and 13% gives 7.1), and the plan's fallback raised utilization
       before recovering any area.
     - The first synthesis sizes the outline with a stated margin. Area is
       recovered in the design first, lowering ``LANES`` is rejected, and
       what still misses is listed with its figures while the die stays
       within 7 mm2.
     - The first synthesis record: cell count, flop share and implied die
     - done: 26,178 logic cells per partition, 13.8% flops, implied die 6.65 mm2
   * - R11
     - moderate
     - The ring read was said to leave 0.7 ns. With the 6.45 ns read, 5% OCV,
       the uncertainty and a scan flop's setup, it leaves about 0.4 to
       0.6 ns.
     - Figure restated, and the read register stands at the macro pins.
     - Placed timing of the ring read path at the slow corner in the trial
       netlist's record
     - done: +0.549 ns placed (partition placement record)
   * - R12
     - serious
     - Two reports finishing in one cycle (two partitions, or two lanes of one
       partition) lost one preamble for good, because the dropped report's
       context then held off the rest of that preamble.
     - One pending report per lane until it is sent, and a two-entry buffer
       per partition in the merger (one entry since row R18), with
       ``report_ready`` meaning room.
       Reports are dropped only when those are full.
     - ``+test=collide``
     - passes on the RTL
   * - R13
     - serious
     - The virus left the multiplier and butterfly idle in about two fifths
       of a lane's busy cycles (butterflies fill 35 of about 60), while a
       real SF9 burst runs them back to back on every lane at once. IR was
       signed off against too little lane power.
     - The exercise bit also feeds full-scale changing operands through the
       multiplier and butterfly in every idle cycle, with the writes masked.
     - ``+test=virus`` and the activity check of the virus record
     - passes on the RTL (virus activity record)
   * - R14
     - serious
     - The BIST hand-back reset broke both streams. ``m_axis_tvalid`` fell
       without a transfer, and the configuration decoder lost its place in a
       half-accepted packet and could write the wrong register.
     - The hand-back reset leaves the decoder's packet state, the
       configuration registers and the ``m_axis`` output register alone.
       ``s_axis_tready`` stays low from the BIST command until the hand-back
       ends.
     - ``+test=mbist`` with a half-accepted packet and a report waiting on
       ``m_axis``
     - passes on the RTL
   * - R15
     - moderate
     - A configuration write in mid-stream had no defined effect on queued
       windows, and a disabled SF kept its counts, so enabling it again could
       report a preamble from windows that were not consecutive.
     - Settings are sampled at each job's start, windows already complete may
       use either setting, and disabling an SF clears its count and
       hold-off.
     - ``+test=config``, ``+test=contexts``, ``+test=toggles``
     - passes on the RTL, with the contexts and toggles runs
   * - R16
     - moderate
     - The locked limits now hold the outline that the utilization record
       gives, as goals on ``die_area_um2``: 6,970,000 um2 for the block and
       1,497,100 um2 for the partition.
     - Both limits files copied unchanged into ``signoff/``. The outline is
       unchanged (2950 x 2360 um, 6,962,000 um2, and 1300 x 1150 um,
       1,495,000 um2).
     - sign-off's lock and goals checks at both levels
     - passes
   * - R17
     - serious
     - Global routing of the partition left 26 gcell edges over their free
       tracks in the memory pin channels and in the core margin west of the
       column, and a logically equal netlist with packed arrays failed
       global routing. A block that routes with one netlist only has no
       room for an ECO.
     - Each pin channel is fenced for its two memories' wrappers during
       global placement, the rings' channel takes the column's spare height
       (78.4 um), and the column stands 4.8 um in from the core's west edge.
       The tracker's and ring writer's arrays are packed in the RTL, so
       sign-off's rtl check pairs every register by name and
       ``[[retimed]]`` is gone.
     - global route of both netlists (record "Routing margin in the
       partition's pin channels"), sign-off's rtl check
     - passes: no edge over its free tracks with either netlist
   * - R18
     - minor
     - The report merger's second buffer slot per partition (60 bits and its
       control) never filled, and coverage set its branches aside.
     - One buffer per partition. The exclusion is gone.
     - ``+test=collide`` and the collision cases of the interface
       specification
     - passes
   * - R19
     - moderate
     - Memory BIST was never seen to find a fault. The compare branches of
       the ring, bank and queue wrappers were excluded from coverage,
       because the macro models never fail.
     - An extra bench sticks one data bit of a ring in partition 1, of a
       bank in partition 0 and of a queue macro, each in its own BIST, and
       checks BIST_STATUS through the TAP (pass-all 0, only the faulty
       unit's pass bit 0) and the reports after the hand-back. The
       exclusions are gone.
     - ``+test=mbist +fault=ring``, ``+fault=bank`` and ``+fault=queue`` on
       the RTL (coverage and mutants), and ``tests/mbist_gate`` on the final
       netlists, since sign-off's gate-level simulation runs only the main
       bench
     - passes
   * - R20
     - moderate
     - The CONTROL write condition and the sequencer's idle-read case items
       survived as mutants, because no run checked what the exercise bit
       does.
     - With the exercise bit set, every memory port must be busy and every
       clock gate open in each cycle of the virus's power window, and with
       it clear the ring and bank accesses must equal what the jobs need.
       Probes bound into the macros and the clock gate cell judge both, so
       they hold on the RTL, in the mutants and on netlists.
     - ``+test=virus +check=busy`` and ``+test=workload +check=accesses``
     - passes, and both survivors are now caught
   * - R21
     - minor
     - The specification and README planned 18,000 cells at the top, where
       synthesis gives about 4,000.
     - The area table plans the top by its units at their synthesized
       counts (3,077 cells after R18) and gives the block's 109,841 against
       the 126,000 estimate. Nothing was added to reach a count.
     - ``make unit-counts``
     - done
   * - R22
     - moderate
     - Flat timing showed the memories' clock pins about 1.4 ns ahead of the
       partitions' flops at the slow corner, and no document said whether
       that was meant.
     - The lead is kept as designed skew, because the rings' read paths
       need it. The specification's clock tree section gives what it gives
       and costs on each kind of memory path, and flat timing measures the
       lead and each kind's worst read and write slack.
     - flat timing record, in every mode at both corners
     - passes
   * - R23
     - moderate
     - The flow had no ECO stage, so late violations could only be fixed by
       rerunning the flow with new settings.
     - ``flow/eco.tcl`` repairs setup, hold, slew and capacitance on the
       routed database of each level with incremental routing, and the final
       stage reads its result. It changes nothing where nothing fails.
     - the routed databases of both levels, and a damaged copy of the
       partition's (setup -0.888 ns and 23 slew or capacitance misses,
       repaired to +0.069 ns and none)
     - in the flow at both levels
   * - R24
     - minor
     - CI took 61 minutes, running every step one after another on 15 cores.
     - Independent steps run side by side on pinned cores: the sources'
       checks of each level beside synthesis and layout, the top's layout
       after the partition's views, and the routed checks side by side.
     - a clean-checkout CI run, whose time the README gives
     - done
   * - R25
     - moderate
     - The 33 new flops of the channel enable ECO need five leaf buffers.
       On the parent net of the nearest leaf, which has four loads, that
       makes nine, over the fanout limit of eight. The reset and scan enable
       nets near the decoder already have eight loads each.
     - The five new leaves hang on one new branch buffer, beside the
       nearest leaf parent on a trunk net with room that clocks no port
       register or memory and whose sinks arrive at least 50 ps before the
       latest sink of the tree, so the released tree takes one pin and a
       short stub and the largest insertion stays release 1.0's. Each
       cluster of eight new flops gets its own reset buffer on the reset
       net nearest the root with room, and each flop the nearest scan
       enable net with room.
     - sign-off of the ECO (electrical, clocks and slack pass) and its flat
       timing (largest insertion 3.007 against 3.011 ns; record "Channel
       enable ECO on the routed top")
     - done
   * - R26
     - moderate
     - If "the value of a pop" for ``tready_q`` dropped the BIST stop, or the
       head were judged with the buffer empty, a BIST command behind a
       stream of disabled beats would never stop the input, and an empty
       buffer would count idle cycles as drops.
     - The correction is the released function with only the pop widened:
       a pop also happens when the buffer holds a beat, the head is a sample
       and its channel is disabled. The stop term stays in ``tready_q``.
     - equivalence of the ECO netlist with the patched RTL, and a BIST
       command during disabled traffic in the patched bench
     - done
   * - R27
     - moderate
     - ORing the disabled count into ``push_data_q[15:0]`` while any
       status request waits would corrupt preamble reports pushed meanwhile.
     - Nothing to change, but the plan now says why it holds. While
       ``status_waiting_q`` is set the push register takes the status
       report and no preamble report, so the released value of those bits
       is 0 in every such cycle, and the next-state function is equal for
       every state.
     - equivalence of the ECO netlist with the patched RTL
     - done
   * - R28
     - moderate
     - The plan did not say when ``channel_select_q`` clears or what resets
       it. Cleared by the BIST hand-back between an address beat 0x04 and
       its data beat, the write would reach the partitions as address 0.
     - ``channel_select_q`` is packet state. It is loaded by every address
       beat, reset by ``rst_n`` only, and kept by the hand-back, as the rest
       of the decoder is. All 33 new flops are on the top's ``rst_n`` tree.
     - the patched bench's BIST run with a half-accepted 0x04 write, and
       the mutant of ``channel_select_q`` without its reset, proved
       equivalent
     - done
   * - R29
     - moderate
     - The interface said that a re-enabled channel has clean windows after
       512 samples at SF9. The window spanning the gap completes after up to
       511 new samples, and the first whole new window after up to 1,023.
       Since the tracker state is kept, a report rests only on new samples
       after up to 2,559.
     - The interface now gives these figures, and says that a memory BIST
       during the disable restarts the counts at 0.
     - the patched bench's disable and enable run against the model
       (``+test=config``, at SF5 only)
     - done
   * - R30
     - moderate
     - The new cells (about 5,300 um2) go beside steering and the decoder,
       which are already dense, and the top's utilization rises by about
       four points.
     - Each new cell joins the nearest logic area that stays under 80% with
       it, and the placer spreads them there with every released cell
       locked. The input area ends at 80% and the report area next to it
       takes the rest.
     - the ECO record and the placed-design check on the ECO database,
       which fails on the final utilization (67.8%) and on 7 new flops in
       the report area, listed in the pending list. Forcing those flops into
       the input area, grown by free lane rows next to it, spread the new
       flops over 250 um and cost setup (+1.329 ns) and insertion (3.021 ns)
     - open
   * - R31
     - moderate
     - The flow's post-route ECO stage may resize or move released cells
       while it repairs, and the plan gave no setup estimate for the
       corrections in front of about 44 released D pins.
     - The ECO stage keeps every released cell and net untouched while it
       repairs, and checks that none moved or changed. The post-route stage
       returns moved cells to their places. The correction logic is
       synthesized at 3.0 ns, so that it leaves the release's setup margin.
       Sign-off's frozen check compares the placement with the release.
     - sign-off of the ECO (frozen, slack and goals pass at +1.3763 ns;
       two released delay cells were sized down by the post-route stage,
       and the ECO stage makes the five released delay cells that drive the
       sample nets it routes again drive-2 buffers in their places)
     - done
   * - R32
     - minor
     - The plan did not say what happens to a drop in the cycle in which the
       status report takes the count.
     - The drop is counted in the next report, as for the other two counts.
       The interface states it among the requests that meet.
     - the patched bench (``+test=config`` and ``+test=backpressure``, which
       bound the two reports' sum)
     - done
   * - R33
     - minor
     - One top chain grows by 33 flops to 211, against the rule that chains
       balance within one flop.
     - Accepted for the ECO. The new flops join the chain that passes
       nearest, as asked, and the scan shift of the ECO takes 211 cycles in
       place of 179. The record gives the lengths.
     - the scan shift simulation of the ECO netlist (211 flops on chain 33)
     - done
   * - R34
     - moderate
     - On a grid of islands 250 x 224 um apart, a point of the logic column
       can be 168 um from every island, so a unit 200 um tall at the east
       edge (port registers) would find two logic islands (18 flops) within
       150 um, against the 33 that the channel enable ECO needed.
     - The columns now stand at a third and two thirds of the box's width
       (about 190 um apart). Every likely-fix unit's reach is counted by the
       inventory, which fails when a partition unit has fewer than four
       logic islands within 150 um of its registers. The port registers are
       no likely-fix unit.
     - the spare inventory of the partition (``make spare-inventory``):
       every unit 4 to 10 logic islands within 150 um; it failed on the
       crossbar's 3 before the columns moved
     - done
   * - R35
     - moderate
     - The test area's units get one logic island each, 9 spare flops within
       reach of a BIST fix, and the TAP runs on ``tck`` while every spare
       flop was to be clocked by ``clk``.
     - A spare flop takes the clock port and the reset net that most of its
       unit's registers use, so the TAP's island is on ``tck``. The test
       area is sized for smaller fixes than the channel enable, because its
       units are 248 and 206 cells; the plan says so.
     - the spare inventory of the top (the TAP's island on ``tck``, its
       scan enable tied)
     - done
   * - R36
     - moderate
     - The plan did not say which branch of the top's tree a spare flop
       hangs on. A spare used as a steering register feeding the partitions
       must launch with the branch balanced to the partitions' insertion, or
       it breaks hold at their inputs.
     - The tree builder balances every register sink of the top, spares
       included, to the partitions' insertion, which their timing views
       carry. (In a partition the spares join the built tree's leaves
       instead, record "Release 2.0 layout and closure".) The inventory gives each spare flop's
       depth in the tree against the registers of its unit and of the
       level. The builder balances arrival, not depth (the BIST
       controller's spares stand 20 cells below ``clk``, every other
       register 16 to 19), so flat timing holds every sink, the spares
       included, to the insertion caps.
     - the spare inventory of the top, flat timing (insertion of every sink,
       3.000 ns at most in the block)
     - done
   * - R37
     - moderate
     - A fix that uses spare flops had to join each to the reset tree and the
       scan enable tree in metal, whose leaves already drive eight loads,
       the fanout limit. Splicing 33 flops into one chain unbalances it.
     - Spare flops join their unit's reset net and the scan enable before
       those trees are built, so their pins are leaves of the trees as
       released and a fix wires none of them. ``D`` and ``SCD`` are tied.
       A fix that puts spares on a chain spreads them over the nearest
       chains and gives the new lengths, as the channel enable ECO did.
     - the spare inventory (every spare flop's reset and scan enable on its
       unit's nets), scan shift on the final netlists
     - done
   * - R38
     - moderate
     - With the partition's outline goal kept, the spares (about 14,750 um2)
       raise its placed utilization from 62.4% to about 64.3%, away from the
       63% target. Growing the partition back to 63% would break the
       partition's outline goal.
     - None within the locked outline goals. The placed-design check holds
       each level at or below its target, and the partition's miss stands in
       ``signoff/pending`` with its cause (specification, section "Area and
       utilization").
     - the placed-design check: partition 65.5% placed in release 3.1
       (open), top 59.8% (passes)
     - open
   * - R39
     - moderate
     - A VSS strap centred on the partition's channel-side edge hangs half
       over the channel. If the partition's TopMetal1 began 4.22 um inside
       the edge, the piece there would be too small for a via.
     - Not a fault. The partition's TopMetal1 straps run to its edge, so the
       piece there is 5 x 8 um, holds a TopVia2 stack as in release 1.1.1,
       and is a pin piece of the abstract. The grid stage checks that every
       pin piece lies under a strap of its net.
     - the grid stage's check at the top (754 pieces a rail and partition,
       each under a strap of its net)
     - done
   * - R40
     - moderate
     - A TopMetal2 strap added over a partition for a hot spot would cross
       pins that the abstract hides behind its obstruction, so it would get
       no via, or the abstract would be wrong.
     - The top takes the TopMetal2 width and pitch from the partition's
       landing setting, so both levels change together, and the grid stage
       fails when a strap that crosses a partition does not land on every
       one of its pins of that net.
     - the grid stage's check at the top
     - done
   * - R41
     - minor
     - The top spreads a partition's load evenly over its pins, and the
       drop in the partition's TopMetal1 between the landings fell in
       neither level's analysis, since the partition's own was fed over its
       whole straps.
     - The partition's own IR analysis is fed at the landing points, which
       the abstract stage writes and the partition's configuration takes.
       The even spread at the top remains, since sign-off's model of a
       hardened block has no current map; the block figure adds the
       partition's worst drop, so the sum covers the bank side.
     - whole sign-off of both levels (the partition fed at 754 points a
       rail), the block's IR at 1.25 times virus power
     - done
   * - R42
     - minor
     - The plan's procedure for using a spare left out the form that the
       requirements give an ECO: a script on the frozen database, changes
       of RTL and tests as patches in ``eco/``, and a sign-off
       configuration with a ``[frozen]`` table.
     - The procedure now gives that form, as release 1.1.1 had it.
     - none (procedure)
     - done
   * - R43
     - minor
     - The cell table leaves out the spares and the channel enable logic,
       the interface specification still called ``CHANNEL_ENABLE`` a release
       1.1 register, and islands dropped at one point after global placement
       would push about 2,250 um2 of placed logic aside with no bound.
     - The counts come from the release 2.0 synthesis and the inventory,
       the interface describes the register as the block's, and each island
       is made after a first global placement, legalized, locked, and the
       logic is placed again round it.
     - the global placement stage's log, the inventory
     - done
   * - R44
     - major
     - The miss flag's behaviour rests on the bench alone: sign-off's equivalence check leaves the tracker's registers to random runs, which almost never set a flag, and the backpressure case may no longer fill the queue once preambles are bridged, so drop counting and saturation may go untested.
     - The patched bench adds the specification's example and eleven variants at SF7 and SF5 on every lane, a longer bridges case (400 reports), a sweep of SF disables across the window's cycle, BIST with the flag set and clear, and a backpressure case that fades after its reports and still overloads (266 of 320 received, drop counts equal to the missing reports, saturation at 31). 24 own mutants of the new rule run on the main bench (tests/eco_mutants/run.sh): 21 are caught, and the 3 that change no output survive as listed. The project's equivalence proof pairs every flag and tracker register and proves them in full, with no cut needed.
     - sign-off bench, gate-level simulation, coverage and mutants of both ECO configurations; make eco-mutants; make eco-equiv (records "Release 2.1 bench: the miss flag" and "Equivalence of the release 2.1 ECO partition")
     - done; the flag's clears cannot be seen at the ports
   * - R45
     - major
     - The flags are off the scan chains with their scan inputs tied low, so every shift loads 0 and about 110 cells of the flag logic are never observed: a flag's D stuck at 0 passes scan and BIST, and in the field the context then bridges every failing window and stops reporting.
     - The ECO stage stitches each flag into a chain in metal, between two registers near it whose clock arrives within 0.15 ns of the flag's, on the chain that has grown least. The chains now hold 453 to 455 flops, and the stage writes their order for the scan shift. No ATPG was run, so the capture coverage of the flag logic is not measured.
     - scan shift on the ECO netlists with the new order (make eco-scan), which fails with the release order, every chain then delayed by its new length
     - done, capture coverage not measured
   * - R46
     - major
     - The spare flops' clock leaves arrive about 0.86 ns before the trackers', which costs the flag endpoints their setup (+0.134 ns flow, +0.187 ns sign-off, against the goal of +1.097 ns) and makes the flag-to-run paths among the partition's thinnest for hold (+0.168 ns at the fast corner without derates).
     - The flag clock pins stay on the leaves of their spares, since the tracker's gated leaves have no sink to spare, and the stage takes only spare flops whose clock arrives within 0.15 ns of the trackers' registers. Where a context's island has none, its flag comes from the nearest island that has one.
     - sign-off slack, whose worst paths no longer end at the flags; in the final stage's timing the flag endpoints have +0.85 ns or more at the slow corner
     - done
   * - R47
     - minor
     - Tapped released nets gain load: the SF4 clear goes from 6 to 8 loads (the limit), lane 0's agree from 3 to 6, the SF3 clear from 5 to 7, and the qualify net's slew rises to 0.472 ns against 0.595, which also slows released last-bin paths.
     - Qualify and agree are tapped at the strongest driver of their function within four levels of the first, agree through one strong buffer beside its driver with each island's copy on that buffer, and the stage stops when a changed net drives more than 8 loads. Released nets now gain one load each for qualify and agree and two for each SF's clear (the SF4 clear has 8), and agree's released driver, a nand2b_1, still gains the wire to its buffer, about 0.25 ns.
     - electrical check; the stage run once with six more loads on a copy, which stopped it; the touched nets in the record
     - done
   * - R48
     - minor
     - The frozen check's exception spare_logic*_sdfrbpq_1_* covers all 90 spare flops, not the 20 used, and the ECO stage skips the renamed flags in its own check, so a moved unused spare or a moved flag pin would pass.
     - The frozen check's exception names the 20 spares used. Before the rename, the stage records each spare flop's master, place, orientation and clock, reset and scan enable nets, and stops if a flag differs from its spare.
     - the stage run once with a flag and a free spare moved by one site, which stopped it; the normal run
     - done
   * - R49
     - minor
     - A held run survives a channel disable: the window spanning the gap is bridged, and a new preamble within one bin of the old last bin continues the old run and is never reported, where release 2.0 reported it.
     - The interface specification, section "Channel enable", states it with an example and what the gateway can do (turn the SFs off and on with the enable), with the flag among the kept state.
     - bridge_examples channels 11 to 13 (bin 61 and 59 continue the run, bin 124 reports with window 20), in the model and the bench
     - done
   * - R50
     - minor
     - The specification does not say what wins when an SF disable meets a context's window in the same cycle; the RTL clears count, hold-off and flag and loads last, which cannot be seen because count is 0 afterwards.
     - One sentence in the specification's "Tracker rule": the disable wins, count, hold-off and flag are cleared, and noise and last bin are updated as for a window that is not bridged.
     - clear_sweep in the toggles run, which reaches the same cycle in two contexts (flag set and clear); the last-bin load there cannot be seen
     - done
   * - R51
     - minor
     - The ECO's scan, memory BIST and reset checks in build/eco_checks ran on an earlier ECO layout than the final one.
     - Run make eco-scan, eco-mbist-gate and eco-reset-x on the final ECO netlist and record them.
     - make eco-scan, eco-mbist-gate, eco-reset-x, eco-flat-timing and eco-spare-inventory, run on the layout of the fourth mapping (record "Release 2.1 miss flag ECO")
     - done
   * - R52
     - minor
     - The ECO record said 2,048 random states (the script's default is 4,096), 494 rerouted nets (the frozen check counts 561, 39 under the goal of 600), fanout under 8, flags observed through the registers they steer, and the spare inventory not done.
     - Correct the record.
     - this record
     - done
   * - R53
     - serious
     - The 150 MHz grade was never signed off: make signoff and CI still called the removed ECO targets (make stopped at the layout step), and every step used the 126.75 MHz configurations only, so nothing judged setup against +0.15 ns, gate simulation at 6.667 ns, power and IR at the 150 MHz virus, or levels.
     - make signoff runs the four configurations, the partition before the top at each grade, and CI runs the bench of all four; every ECO step and name is gone.
     - make signoff (one line a check, four sign-off lines); CI
     - done (release run of db8022a, CI 38 passed)
   * - R54
     - serious
     - Flat timing and the hand-off views never set SDC_GRADE, so their sessions stopped on the SDC's error, and the view names carried no grade; flat_summary ran without goals, so the flat goals were checked at neither grade.
     - Flat timing runs every mode and corner at each grade and checks each grade's goals; the views hold one SDC a mode, corner and grade, and the read-back runs at each grade.
     - make flat-timing, views, views-check; the summary seen failing on a goal above its figure
     - done
   * - R55
     - major
     - The plan said that +0.15 ns at 150 MHz meets the 126.75 MHz goals. A top path at +0.15 reads +1.372 against +1.376, a partition port path (half the period outside) gains only 0.611 ns and the top's test pins 0.917 ns.
     - The specification states the gain of each kind of path and that the 126.75 MHz goals are checked by that grade's own sign-off and flat timing.
     - sign-off of gifhorn_partition and gifhorn at 7.889 ns with their goals; the partition's port paths keep over 0.9 ns at 150 MHz
     - done in the specification
   * - R56
     - major
     - The post-route repair still aimed at release 2.0's margins (1.15 ns in the partition, 1.6 ns at the top): at 6.667 ns it added 1,025 cells and routed 3,777 nets again in the partition for the same worst path.
     - Both levels aim at 0.45 ns, three times the 150 MHz goal, with the reason in the settings.
     - the post-route stage's figures (590 cells added, 2,506 nets routed again) and flat timing at both grades
     - done
   * - R57
     - major
     - The insertion goals were at risk and unchecked: the plan quoted the tree builder's own estimate, while flat timing of a routed 150 MHz layout read 1.92 ns in a partition and 3.18 ns in the block against 1.832 and 3.007 ns.
     - Flat timing checks the insertion goals at both grades; the specification quotes routed flat figures.
     - flat timing at both grades: 1.72 ns in a partition, 2.72 ns in the block
     - done
   * - R58
     - major
     - The ring lead and write-side figures in the plan came from a two-buffer trunk, not the committed one-buffer trunk, and the fast corner and the mbist and scan_capture modes were not given; the older sections still gave 0.83 ns and release 2.0's figures.
     - The section "Clock tree" gives the flat figures of the committed layout at both corners, and the modes.
     - flat timing of the 3.0 layout in func, mbist and scan_capture at both corners (lead 1.21 ns slow, 0.51 ns fast; ring write setup +4.06 ns; read hold +1.72 ns fast)
     - done
   * - R59
     - minor
     - The partition's timing view gives a minimum clock tree path of 0.48 ns, the rings' clock pins, where release 1.0 gave 0.74 ns; a top that balances to the view's range would clock its interface registers early and lose hold at the partition inputs.
     - The top's tree balances to the partition's register insertion as before; flat hold at the fast corner is the check, and the integration notes give the view's figures and what they stand for.
     - flat timing at the fast corner (hold +0.120 ns against +0.063)
     - done
   * - R60
     - minor
     - The plan's class "flat, across the partitions' edges" was the ring read counted twice, and the top's tree settings changed with no top built.
     - The top was built with the new settings, and flat timing gives the block insertion. The class is not the ring read: flat timing of every mode showed the reset path under test_mode across the partitions' edges at -0.37 ns at 6.667 ns, which the top's constraints now bound (3 ns to the partitions' rst_n pins); the specification says so.
     - flat timing of the 3.0 layout in every mode at both grades (scan_capture +2.07 ns on that path, block insertion 2.72 ns)
     - done
   * - R61
     - major
     - The own simulations ran at 7.889 ns only, and the miss flag's own mutants no longer ran, their runner pointing at removed files.
     - Each runner takes the period of the grade; the LANES = 1 run and the mutant runner run at 6.667 ns (LANES = 1 also at 7.889 ns), and the mutants on copies of rtl/.
     - make lanes1, make miss-flag-mutants (21 caught, 3 listed; seen failing on a harmless mutant); the memory BIST, virus and status delay runs at 6.667 ns
     - done
   * - R62
     - minor
     - The block's IR was computed from the 126.75 MHz runs, the lower power.
     - make ir-block reads the 150 MHz runs, at 1.25 times their virus power.
     - make ir-block in make signoff
     - done (3.87 and 4.69 mV)
   * - R63
     - minor
     - The integration notes gave 126.75 MHz only and did not say what the integrator sets for each grade.
     - The integration notes give each grade's period, SDC files, budgets, BIST time and chip rate, and what changed against release 2.1.
     - the views' read-back at each grade
     - done
   * - R64
     - minor
     - The memory clock stage left a clock buffer with no load (the rings' two leaves had one parent) and placed its buffer at the pins' centre.
     - The stage removes every clock buffer left without loads upward and stops at anything else; the new buffer is legalized with the rest of the tree stage's cells.
     - the stage's log (2 branch buffers removed, no parent left empty in the 3.0 tree) and a look through the final layout, where no clock buffer is without a load (the two-buffer trial had left one)
     - done
   * - R65
     - minor
     - Several figures of the plan named no run, and the tracker's release 2.0 figure describes a release without the flag.
     - Figures reached by release 3.0 are taken from the record of its closure, which the specification names.
     - record "Release 3.0 closure at 150 MHz"
     - done
   * - R66
     - minor
     - The record check fails at both grades until runs/signoff.csv has rows of the 3.0 layout.
     - Record rows of all four configurations from --record runs, and the ECO's rows removed.
     - sign-off's record check at both grades
     - done
   * - R67
     - minor
     - A scratch configuration was committed with the 150 MHz limits and the 126.75 MHz design description.
     - Removed.
     - signoff/ holds the four configurations, two common and four limits files
     - done
   * - R68
     - serious
     - A BIST command took effect on the rising edge of ``tck`` that leaves
       Update-DR. With ``tck`` stopped low after Update-DR, as IEEE 1149.1
       allows, no test started for 20,000 cycles.
     - The instruction register and the command are updated on the falling
       edge of ``tck`` in Update-IR and Update-DR.
     - port cases ``bist_command`` on the RTL and the final netlists at both
       periods
     - done
   * - R69
     - moderate
     - ``rst_n`` alone cleared the pass bits at once, while done reached
       ``tck`` two edges later, so a capture read done with every memory
       failed (0x002 after a passing test).
     - The pass bits have no reset and clear when a test starts.
     - port cases ``status_reset`` (``rst_n`` 1 to 99 ns before Capture-DR)
     - done
   * - R70
     - moderate
     - A window whose job ran when its SF was disabled was applied to the
       cleared context and left count 1, so a later report rested on a
       window from before the disable.
     - A job marks itself when its SF is disabled while it runs, and its
       window updates noise and last only (specification, section "Tracker
       rule").
     - port cases ``stale_window`` and its variants, their ten mutants, and
       the clear sweep of ``+test=toggles`` with channel 10
     - done
   * - R71
     - moderate
     - The top's TopMetal2 straps were 16 um wide at a pair pitch of 40 um,
       so neighbours stood 4 um apart across the whole die, under the 5 um
       that the kit's recommended rule TM2.bR asks beside a line wider than
       5 um over a run of more than 50 um (``gifhorn:drc:rule/TM2.bR``, 116
       gaps). The sign-off command's DRC did not report it: KLayout 0.30.8
       shields the kit's check with the edges that TopMetal2 shares with its
       own wide part. The 117 straps also covered 79% of the die's height,
       over the 70% of TopMetal2 that the kit's rule TM2.d allows.
     - Straps 13 um wide: 7 um apart, and 64% of the die's height
       (specification, section "Power grid").
     - the recommended-rules check of the top's GDS in CI and ``make
       signoff``, with its failing case
     - done

Weaknesses found since
======================

These were found while testing the trial netlist and the releases since.
None of them loses a preamble, and each is listed until it is fixed or
accepted.

- At most 255 status requests can wait for a full report queue. A further
  request is lost, as the interface specification now states.
- Release 3.2 meets every goal at both grades but the partition's
  utilization (record "Release 3.2"), some narrowly: at 150 MHz flat
  timing's worst path is the ring read at +0.216 ns, on a lead that rests
  on one buffer from the partition's root net, and the partition tree's
  skew bound trades that lead against the insertion. At 126.75 MHz the
  top's sign-off keeps +1.465 ns against its goal of +1.376 ns. The
  report ports' budgets count from the mean arrival, while the queue's
  output registers launch near the block's latest sink (2.54 against
  2.58 ns).
- The partition's Liberty view gives the rings' clock pins as its minimum
  clock tree path (0.37 ns slow), not a register, since they hang on their
  own buffer (review R59).
- The multiplier keeps its structure; its worst path has +0.59 ns in flat
  timing at 150 MHz, which rests on the post-route repair.
- The views' read-back compared the top's latest clock sink from a session
  with both corners loaded, which read the fast corner 49 ps early (the
  BIST controller's ``write_q``, 1.144 against flat timing's 1.193 ns). In
  a session with the fast corner alone the views give 1.193 ns, so the
  check now takes that figure from one-corner sessions. The other figures
  of the read-back still come from two-corner sessions.
- The partition's spare flops hang on leaf buffers of their own, one for up
  to eight flops of an island, fed from the nearest net that feeds leaves
  (up to 313 um away). A used spare's clock arrives about as a leaf's does,
  but it is not balanced to its neighbours.
- Utilization: the partition's placed utilization is 65.5% with the 1,296
  spares of release 3.1 (69.3% in the final layout), against the 63%
  target (review R38, ``signoff/pending``). The top's logic areas place at
  59.6% and reach 62.2% in the final layout of release 3.2.
- The testbench checks the disabled-beat split at a status request exactly
  against the model, under the interface specification's rule for a queue
  with room. It checks the window that spans a disable at every SF and keeps
  the unserved and disabled channel in the LANES = 1 run, which only CI
  runs. The extra bench's configuration check keeps CHANNEL_ENABLE writes
  off the partitions' ports at the partition level only, because the top's
  flat mutants keep no partition ports. The SF9 release sweep covers the
  release cycle and 8 cycles after it, since at one beat a cycle the next
  window cannot end earlier. The 7-cycle status report delay check was seen
  failing on a copy of the RTL whose status report comes one cycle late
  (``tests/status_delay``), but it runs only in the ``mbist`` run on an idle
  block; the merger's saturation at 255 waiting requests is not covered.
- Mutants that survive, each with what we believe keeps it from the block's
  ports, which no proof has settled (record "Mutants and coverage of the
  testbench", section "Release 2.0"):

  - The CONTROL address compare with bit 4 stuck at 0: the top drives only
    address bits 1:0, so that bit is never 1 at the partition.
  - The ring writer's ``buffer_valid_q`` and a lane's ``operand_valid_q``
    without their reset: each follows a register that is itself held in
    reset, so it clears at the first edge of a reset, which lasts at least
    4 cycles.
  - A tracker's ``clear`` stuck at 0 (partition and top): BIST drains the
    lanes first, a new run clears the flag and hold-off anyway, and the
    hold-off is read only at a run count of 3.
  - A BIST drain count bit in one partition: the drain gets shorter, and the
    March waits for every partition anyway.
  - With the main bench alone, also the reset synchronizer's second flop
    without reset and the sequencer's BUTTERFLY read of port B (partition),
    and a sequencer read constant and the CONTROL write condition (top).
    They change only idle memory reads, power or the state from a random
    start, and the extra bench's access and busy checks catch them.
- No ATPG was run, so the capture coverage of the logic, the miss flags'
  included, is not known, and the top's spares are still unused.
- The kit's space rules beside wide lines of Metal1 to Metal5 (M1.e, M1.f,
  Mn.e and Mn.f) are written as TM2.bR is, and KLayout 0.30.8 shields them
  the same way: on two Metal2 lines 0.5 um wide and 0.22 um apart over 5 um,
  the kit's metaln table reports no M2.e (``tests/recommended_rules/shielding.sh``).
  The sign-off command's DRC runs them as written, and the recommended-rules
  check runs only the four tables of the recommended rules. A probe of
  these ten rules with the shielding off
  (``tests/recommended_rules/wide_space_probe.drc``) found no marker on the
  top's GDS of commit ``5c307a2``, which holds the partitions (record "The
  kit's recommended rules on the top's GDS"), but CI does not run it, so a
  break of these rules in a later layout would not be found.
- The tap nets of an ECO are found by comparing nets with the RTL's
  functions on 4,096 random register states; the equivalence proof, not the
  comparison, is what shows a mapping right.
