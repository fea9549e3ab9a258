=========================
Gifhorn-PDB specification
=========================

Gifhorn-PDB is the preamble detector bank of the 2.4 GHz gateway
concentrator. It takes 16 channels of 1,625 kHz samples from the
channelizer, searches each channel for chirp preambles at spreading factors
(SF) 5 to 9, and sends a 64-bit report for each preamble found to the
demodulator allocator. The block is built in IHP SG13G2 at 126.75 MHz, which
is 78 clock cycles per sample of a channel. It consists of four identical
hardened partitions (``gifhorn_partition``) under one top (``gifhorn``), about
126,000 cells and 26 SRAMs. Ports, registers and report formats are given in
the interface specification.

Function
========

Samples arrive on ``s_axis`` as 8-bit I and Q with a channel number. For each
channel and each enabled SF we cut the sample stream into windows of
N = 2^SF samples and take a DFT of each window after multiplying it by that
SF's reference downchirp. An upchirp of the preamble then shows up as one
strong bin. The tracker compares the peak of each window with a running noise
mean and reports a preamble when four consecutive windows qualify with their
peaks within one bin of each other. A preamble gives one report at each SF
at which it meets this rule, however many upchirps it has, and it can meet
it at another SF too (an SF5 preamble in SF6 windows, which hold two of its
upchirps).

Windows of all SFs are aligned to the sample count of the channel, and at
each 512-sample boundary all five SFs complete a window together. The block
holds the last 1,024 samples of each channel, which is two SF9 windows.

Configuration arrives in-band on the same stream (beats with
``s_axis_tuser`` high). It sets which SFs are searched, the detection
threshold, which channels are enabled and an exercise bit used for power
sign-off. The reset values enable all SFs and all channels with a threshold
of 4.0, and the block works without configuration. The samples of a
disabled channel are dropped at the top and counted for the status report,
so the gateway can run with fewer than 16 channels while the channelizer
keeps sending all of them. The channel enable register came with release
1.1 as an ECO on the routed top, and it is part of the RTL from release 2.0
(see "Releases" below).

Units
=====

The partition parameter ``LANES`` is the sizing parameter. Each lane serves
two channels, so a partition serves ``2*LANES`` channels and holds
``3*LANES`` memories. Only ``LANES = 2`` gives 16 channels and 26 SRAMs, and
that is the design we implement. The RTL also elaborates at 1 and 3 for cell
counts. At 3 the macros alone take 4.2 mm2, and that size cannot meet the
7 mm2 limit.

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 48

   * - Module
     - Instance
     - Copies
     - Job
   * - ``gifhorn_steering``
     - ``u_steering``
     - 1
     - Skid buffer behind ``s_axis``, sends sample beats to partition
       ``tid / (2*LANES)`` as local channel ``tid % (2*LANES)`` and
       configuration beats to the decoder, drops and counts the beats of
       unserved and disabled channels
   * - ``gifhorn_config_decoder``
     - ``u_config_decoder``
     - 1
     - Turns configuration packets into register writes and broadcasts them
       to the partitions, keeps the channel enables for steering
   * - ``gifhorn_report_merger``
     - ``u_report_merger``
     - 1
     - One-report buffer per partition, status report source, round robin,
       writes the partition number into each report
   * - ``gifhorn_report_queue``
     - ``u_report_queue``
     - 1
     - 256-entry queue in two single-port macros, output register in front
       of ``m_axis``
   * - ``gifhorn_mbist_controller``
     - ``u_mbist_controller``
     - 1
     - March C- on all 26 memories at the functional clock
   * - ``gifhorn_tap``, ``gifhorn_tap_crossing``
     - ``u_tap``, ``u_tap_crossing``
     - 1
     - IEEE 1149.1 TAP and the command crossing from ``tck`` to ``clk``
   * - ``gifhorn_partition``
     - ``u_partition0`` to ``u_partition3``
     - 4
     - Four channels each (partition p serves channels 4p to 4p+3)
   * - ``gifhorn_ring_writer``
     - in each partition
     - 1
     - Input FIFO, packs samples into the rings, marks completed windows
   * - ``gifhorn_sequencer``
     - per lane
     - 2
     - Picks the next transform job and drives the lane's addresses
   * - ``gifhorn_lane``
     - per lane
     - 2
     - Complex multiplier and radix-2 butterfly
   * - ``gifhorn_reference``, ``gifhorn_sine_table``
     - per lane
     - 2
     - Chirp and twiddle phases, quarter-wave sine table
   * - ``gifhorn_crossbar``
     - in each partition
     - 1
     - Connects the two lanes with the four spectrum banks
   * - ``gifhorn_tracker``
     - per lane
     - 2
     - Magnitude, peak and mean of each spectrum, the detection contexts
       and the lane's pending report

For example, channel 13 goes to ``u_partition3`` as local channel 1. Local
channels 0 and 1 belong to lane 0 and ring 0, and 2 and 3 to lane 1 and
ring 1, so channel 13 is the second channel of lane 0 in partition 3.
Beats for a channel beyond the 4 x ``2*LANES`` served ones are accepted,
dropped and counted. At ``LANES = 2`` all channel numbers are served.

Data flow
=========

Ring writer
-----------

The ring writer takes samples from an 8-entry FIFO and keeps a 17-bit sample
count and a pack register of three samples for each local channel. On the
fourth sample it writes the 64-bit word ``{s3, s2, s1, s0}`` (``s0`` in bits
15:0) to its lane's ring at word address ``{channel in lane, count[9:2]}``.
Each ring therefore holds 1,024 samples of each of its two channels.

With each sample the writer checks which enabled SFs complete a window, that
is where ``(count + 1) mod N = 0``, and increments the pending count (two
bits) of that channel and SF. The head sample waits, so that the FIFO fills
and ``sample_ready`` falls, when it would take a pending count past 3 or
overwrite a pending window. The second case is any SF with pending count p > 0
and ``(count mod N) + p*N > 1023``. A pending count falls when the job's
dechirp pass has read the whole window, or when the job is dropped because its
SF was disabled.

Jobs
----

Each lane has a sequencer. It picks the next job from the pending windows of
its two channels, lowest SF first and alternating between the channels within
an SF. It takes a snapshot of ``THRESHOLD`` and ``SF_ENABLE`` when the job
starts. A job has three parts:

#. The dechirp pass reads the window from the ring (one word every four
   cycles), multiplies each sample by the reference downchirp and writes it
   to the bank pair of the lane at its bit-reversed address, one sample a
   cycle.
#. SF stages of N/2 butterflies each run at one butterfly a cycle. The first
   five stages are the 32-point sub-transforms over the stride-N/32
   decimated samples, and the later ones are the twiddle-rotation and
   combining stages.
#. The read-out pass reads the spectrum in bin order to the tracker, one bin
   a cycle.

The reference downchirp comes from a quadratic phase accumulator and the
quarter-wave sine table, and no chirp is stored.

Banks and crossbar
------------------

A word of the spectrum banks is one complex value of 16-bit I and Q. The
512-word work area of a lane spans its bank pair (lane 0 has banks 0 and 1,
lane 1 banks 2 and 3). Word address ``a`` lives in the bank given by
the parity of ``a[8:0]`` at in-bank address ``a[8:1]``. The two operands of a
radix-2 butterfly differ in a single address bit. They therefore always sit in
different banks and can be read in the same cycle. Port A of each bank only
reads and port B only writes, which gives four reads and four writes a cycle
across the crossbar.

Nine-cycle loop
---------------

The operands of a butterfly travel from a bank read through the multiplier and
back to a bank write in at most nine cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Register
   * - 1
     - Address register
   * - 2
     - Bank read
   * - 3
     - Read register at the bank pins
   * - 4
     - Crossbar register
   * - 5 to 7
     - Three multiplier stages (four real 16 x 16 products)
   * - 8
     - Butterfly register (add, subtract, round, halve)
   * - 9
     - Write register

The transform is in place, and a stage may read a word only after the write
of the previous stage to it has landed. Our sequencer waits out the loop at
the end of the dechirp pass and at the end of each butterfly stage before it
starts the next read. It may instead interleave two independent blocks of
one window where that is simpler. An assertion in the crossbar checks that no
read goes to an address with a write in flight.

Tracker and reports
-------------------

While a spectrum streams past, the tracker computes each bin's magnitude and
keeps the peak, its bin and the sum. At the end of the window it updates the
context of that channel and SF (last bin 9 bits, count 2, hold-off 1, noise
mean 16, which is 28 bits for each of the 10 contexts of a lane). The
tracker does not stall a lane. Each lane holds one pending report until the
partition has sent it, and a report that finds the report register of the
lane still full is dropped and counted. The partition sends the reports of
its lanes round robin. The merger at the top buffers one report per
partition and writes them into the report queue round robin.

Detector arithmetic
===================

The reference model and the RTL compute the following bit for bit. We write s
for the SF (5 to 9) and N = 2^s. The samples of a channel are numbered from 0
at reset and again from 0 after each memory BIST hand-back. Window k of SF s
holds samples kN to kN+N-1, and n = 0 to N-1 is the index within the window.

Sine table
----------

The table has 257 entries::

   T[i] = round(32767 * sin(2*pi*i/1024)),   i = 0 .. 256

Rounding is half away from zero, and T[256] = 32767. A 10-bit phase p (unit
2*pi/1024) is split into ``q = p[9:8]`` and ``r = p[7:0]``::

   sin(p) = T[r]          if q = 0
            T[256 - r]    if q = 1
           -T[r]          if q = 2
           -T[256 - r]    if q = 3
   cos(p) = sin((p + 256) mod 1024)

The rotation for phase p is ``w(p) = (cos(p), sin(p))``, both 16-bit signed,
which stands for exp(j*2*pi*p/1024).

Complex rotation
----------------

For b = (br, bi) and w = (wr, wi), all 16-bit signed::

   pr = br*wr - bi*wi
   pi = br*wi + bi*wr
   rot(b, w) = ((pr + 2^14) >>> 15, (pi + 2^14) >>> 15)

The products are exact and ``>>>`` is an arithmetic shift (floor). The
result fits 16 bits signed for all operands that occur, because values in
the datapath stay below about 23,200 in magnitude (a full-scale sample is
16,384 times the square root of two). There is no saturation. The RTL
spreads this over its three multiplier stages.

Dechirp
-------

A sample (I, Q) of two 8-bit signed values becomes b = (128*I, 128*Q). The
reference phase is the negated upchirp phase::

   p_ref(n) = (512*n - n*n * 2^(9-s)) mod 1024
   x[n]     = rot(b, w(p_ref(n)))

``x[n]`` is written to word ``bitrev_s(n)`` of the lane's work area, where
``bitrev_s`` reverses the low s bits.

Transform
---------

The transform is a decimation-in-time radix-2 FFT, in place, halved at every
stage::

   for m = 1 .. s:
     half = 2^(m-1)
     for every i with (i mod 2^m) < half:
       j = i mod half
       k = i + half
       p = (-(j << (10-m))) mod 1024
       t = rot(x[k], w(p))
       x[i] = (x[i] + t + 1) >>> 1      (each component)
       x[k] = (x_old[i] - t + 1) >>> 1  (each component)

``x_old[i]`` is the value before this butterfly. The order of butterflies
within a stage does not change the result. At the end, ``X[b] = x[b]`` for
bins b = 0 to N-1 in natural order, which is DFT(x)/N with rounding.

Magnitude and window statistics
-------------------------------

::

   ar    = |Xr|,  ai = |Xi|                   (17 bits, |-32768| = 32768)
   mag   = max(ar, ai) + (min(ar, ai) >> 2)   (16 bits, at most 40,960)
   peak  = maximum of mag over the N bins
   bin   = lowest bin whose mag equals peak
   sum   = sum of mag over the N bins          (25 bits)
   wmean = sum >> s                            (16 bits)

Tracker rule
------------

Each context holds ``last`` (9 bits), ``count`` (2 bits), ``holdoff``
(1 bit), ``miss`` (1 bit, from release 2.1) and ``noise`` (16 bits). All
fields are zero after reset and after a BIST hand-back. ``count``,
``holdoff`` and ``miss`` of all contexts of an SF are also cleared when that
SF is disabled. ``thr`` is the ``THRESHOLD`` snapshot of
the job, unsigned Q4.4. At the end of each window::

   qualify = (noise != 0) and ({peak, 4'b0} > noise * thr)
             (20-bit against 24-bit, unsigned)
   agree   = ((bin - last) mod N) is 0, 1 or N-1

   bridge = holdoff and not miss and (not qualify or not agree)
   miss = bridge

   if bridge:                         (count, holdoff and last stay)
   else if not qualify:               count = 0, holdoff = 0
   else if count = 0 or not agree:    count = 1, holdoff = 0
   else if count < 3:                 count = count + 1
   else:                              (count = 3 and agree)
       if not holdoff:                send a report, holdoff = 1

   if qualify and not bridge:         last = bin

   if noise = 0:   noise = wmean
   else:           noise = noise + ((wmean - noise) >>> 3)
                   (signed difference, floor)

The report carries ``peak``, ``bin``, the window number k and the value of
``noise`` before the update of this window. ``count`` stays at 3 during a
long preamble.

For example, a tone at bin 100 that fills SF7 windows 10 to 13 of a channel,
after windows of noise alone, gives count 1, 2, 3 in windows 10, 11 and 12,
and one report with window 13. If the tone goes on for 12 windows, windows 14
to 21 find ``holdoff`` set and send nothing.

A run that holds off bridges one window that fails to qualify, or qualifies
at a bin that does not agree (release 2.1). That window sets ``miss`` and
leaves ``count``, ``holdoff`` and ``last`` as they are, and the next window
of the context clears ``miss`` again. A second such window in a row finds
``miss`` set and clears the hold-off as in release 2.0. The rule changes
nothing before the first report, because ``holdoff`` is clear until then, and
``noise`` and the report fields are updated as before. In the example above,
let window 16 fade below the threshold:

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - Window
     - Input
     - count, holdoff, miss after it
     - last after it
     - Report
   * - 13
     - tone at bin 100
     - 3, 1, 0
     - 100
     - yes
   * - 14, 15
     - tone at bin 100
     - 3, 1, 0
     - 100
     - no
   * - 16
     - noise alone (fails)
     - 3, 1, 1
     - 100
     - no
   * - 17 to 21
     - tone at bin 100
     - 3, 1, 0
     - 100
     - no

Release 2.0 cleared the hold-off in window 16 and reported the same
preamble again with window 20. Had windows 16 and 17 both failed, window 17
would leave count 0 and holdoff 0, and windows 18 to 21 would count 1, 2, 3
and report with window 21, as in release 2.0. A window that qualifies at bin
140 in place of window 16 is bridged in the same way, and ``last`` stays 100.

``count``, ``holdoff`` and ``miss`` of an SF stay clear after its disable
until a window whose job starts after the disable is applied. A window whose
job started before the disable and is applied in the cycle of the disable or
later updates ``noise`` and ``last`` as a window that is not bridged, leaves
``count``, ``holdoff`` and ``miss`` at 0 and sends no report, even when it
is the fourth qualifying window.

Memories
========

Sizes are the datasheet figures of the PDK, and read times come from its
slow Liberty (1.08 V, 125 C) over its load range.

.. list-table::
   :header-rows: 1
   :widths: 16 32 20 12 10 10

   * - Use
     - Macro
     - Size (um)
     - Area (mm2)
     - Clock to output, slow (ns)
     - Count
   * - Ring
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 0.150
     - 6.42 to 6.56
     - 2 per partition
   * - Spectrum bank
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 0.096
     - 5.25 to 5.43
     - 4 per partition
   * - Report queue
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 0.049
     - 5.13 to 5.26
     - 2 at the top

The macros add up to 0.685 mm2 per partition and 0.099 mm2 at the top, which
is 2.84 mm2 for the block. The two-port bank is 0.096 mm2 and not the 0.07
first estimated. The partitions therefore hold 0.42 mm2 more macro area than
first planned.

Each macro sits behind a wrapper, one file per macro type. The wrapper
registers read data directly at the macro pins, muxes BIST operations into the
functional port, ties all ``*_BIST_*`` pins low and ``*_DLY`` high, and
compares read data during BIST. The report queue keeps report bits 31:0 in one
macro and 63:32 in the other.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 35 30

   * - Clock
     - Period
     - Source
     - Modes
   * - ``clk``
     - 7.889 ns (126.75 MHz) or 6.667 ns (150 MHz), by grade
     - ``clk`` pin
     - ``func``, ``scan_capture``, ``mbist``
   * - ``clk``
     - 40 ns (25 MHz)
     - ``clk`` pin, driven by the tester
     - ``scan_shift``
   * - ``tck``
     - 50 ns (20 MHz)
     - ``tck`` pin, asynchronous to ``clk``
     - all modes

Uncertainty is 0.23 ns for setup and 0.05 ns for hold on all clocks. Scan
capture runs at the functional period. Clock gates are ``sg13g2_slgcp_1``
behind the ``gifhorn_clock_gate`` wrapper, with ``scan_en`` on the test
enable. They gate whole register groups that idle, such as the datapath of a
lane or the contexts of a tracker.

The only clock crossing is between the TAP and ``clk``. A command crosses
from ``tck`` to ``clk`` as a four-phase request and acknowledge, with the
command data held in the ``tck`` domain until the acknowledge. Status goes
back through two-flop synchronizers (running, done), and the pass bits are
held data qualified by the synchronized done. The pass bits have no reset and
clear when a test starts, so they hold while ``rst_n`` clears done and the
synchronizer still shows it. All crossing paths are
constrained with a maximum delay of at most one ``clk`` period.

Resets
======

``rst_n`` resets the ``clk`` domain. It is asserted asynchronously and
released through a two-flop synchronizer on ``clk``, one at the top and one
in each partition. ``trst_n`` resets the TAP. It is also brought into
``clk`` through a separate synchronizer, where it resets the ``clk`` side of
the command crossing. With ``test_mode`` high each reset synchronizer passes
its input straight through, so that the tester controls reset from the pin.
Power-up asserts both resets.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 4 ``clk`` cycles
     - A TAP request that changed just before assertion can take up to four
       ``clk`` edges to pass the two synchronizer flops and reach the
       last-seen register, where it is acknowledged and discarded within the
       reset.
   * - ``trst_n``
     - 4 ``clk`` cycles, and one ``tck`` period while ``tck`` runs
     - The ``clk`` side of the crossing must see it for the same four
       edges, and a running TAP must see it over a whole ``tck`` cycle.

A reset of one domain alone does the following:

* ``rst_n`` alone resets all ``clk`` registers of the top and the
  partitions, including the configuration registers (to their reset values)
  and the BIST controller. The rings and the queue are empty afterwards and
  all tracker contexts are zero. A running memory BIST stops and the memories
  return to functional use. The TAP keeps its state and instruction. A TAP
  command that is in flight, or that arrives while ``rst_n`` is asserted, is
  acknowledged and discarded, and it does not run after the release.
* ``trst_n`` alone puts the TAP in Test-Logic-Reset with IDCODE selected and
  cancels a pending command. While it is asserted the ``clk`` side takes no
  command. A BIST that is already running goes on, and samples and reports
  are not affected.

Neither reset can make a request edge in the crossing. The last-seen register
on the ``clk`` side follows its synchronizer output while ``rst_n`` is
asserted, and it is reset only by the synchronized ``trst_n``.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` is low during ``rst_n`` and stays low until all partitions
raise ``sample_ready``, and ``m_axis_tvalid`` is low during ``rst_n``. Inside
the block, ``sample_ready``, ``report_ready`` and ``bist_ready`` are low in
reset. A configuration write cannot reach a partition in reset, because it
starts with a beat that ``s_axis`` only takes after all partitions are out of
reset. The values at each port are listed in the interface specification.

The BIST hand-back reset is internal. When BIST hands the memories back, the
functional state of the ``clk`` domain is cleared because the test has
overwritten all memories. In the partitions that is the rings (counts, pack
registers, pending counts), the sample FIFO, the sequencers, the tracker
contexts, the pending reports and the drop counter. At the top it is the
report queue, the merger buffers and the steering buffer. The configuration
registers, the packet state of the configuration decoder, the status
counters and the ``m_axis`` output register are kept. A half-accepted
configuration packet and a report waiting on ``m_axis`` therefore both
survive the test.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 15 15 12 12 46

   * - Mode
     - ``clk``
     - ``test_mode``
     - ``scan_en``
     - Operation
   * - ``func``
     - 7.889 ns
     - 0
     - 0
     - Detection
   * - ``scan_shift``
     - 40 ns
     - 1
     - 1
     - Shifting all 36 scan chains
   * - ``scan_capture``
     - 7.889 ns
     - 1
     - 0
     - One capture at the functional period
   * - ``mbist``
     - 7.889 ns
     - 0
     - 0
     - March C- driven by the BIST controller

Memory BIST starts only on a TAP command (an Update-DR of the
``BIST_CONTROL`` register with 1), not on the instruction alone. The
controller first stops the input (``s_axis_tready`` low) and waits for the
steering buffer to empty. It then takes the queue memories, raises
``bist_enable`` to the partitions and waits until each has drained the loops
of its lanes and raised ``bist_ready``. After the March it latches the pass
bits and drops ``bist_enable``. Each partition then runs its hand-back reset
and raises ``sample_ready`` again, and only then can
``s_axis_tready`` rise. The March C- sequence is::

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

It runs over addresses 0 to 511 on all 26 memories at once. The 256-word
memories take part for addresses below 256. That is 5,120 operations at one
a cycle.

On an idle block each step has a fixed length, and ``s_axis_tready`` stays
low for 5,160 cycles, which cover the March, the drain and settle steps and
the hand-back.
Status requests that waited behind a full queue through BIST enter the
emptied queue one a cycle when the hand-back ends. With w of them waiting,
the first report is on ``m_axis`` 3 + w cycles after ``s_axis_tready`` rises.
The ``+test=mbist`` run checks the length and this delay with two waiting (5
cycles), figures that were measured on the RTL.

The exercise bit (``CONTROL[0]``) exists for the power virus. With it set,
each memory port cycle that the schedule leaves idle becomes a read whose
data is discarded or, on a write port, a write with all mask bits low. In
each cycle without a real operation the multiplier and butterfly get
full-scale operands that change from cycle to cycle (for example alternating
``0x7FFF`` and ``0x8000``), with their writes masked, and all clock gates are
held open. The virus (testbench run ``+test=virus``) sets the bit and drives
full-scale alternating samples on all 16 channels at saturation with all SFs
enabled.

Floorplan and clocking
======================

The die is a 1.25:1 rectangle, first drawn at 2950 x 2360 um (6.96 mm2). The
partitions stand 2 x 2 either side of a vertical spine that holds the top's
logic. Each partition is first drawn at 1300 x 1150 um and sits 10 um in from
the die edge, with a 40 um channel between the two partitions of a column and
a spine of 330 um (10 + 1300 + 330 + 1300 + 10 = 2950 um across and
10 + 1150 + 40 + 1150 + 10 = 2360 um up). The first synthesis sets the final
outline from the measured cell counts, and the run records give those counts
and the margin that was chosen.

.. list-table::
   :header-rows: 1
   :widths: 25 25 20 30

   * - Copy
     - Place
     - Orientation
     - Bank side in die corner
   * - ``u_partition0``
     - north-west
     - R0
     - north-west
   * - ``u_partition1``
     - south-west
     - MX
     - south-west
   * - ``u_partition2``
     - north-east
     - MY
     - north-east
   * - ``u_partition3``
     - south-east
     - R180
     - south-east

Partition
---------

As drawn for ``u_partition0``, the six macros form a column at the west edge
of the partition with their long sides horizontal and their Metal2 pins
on a long side. They stand as facing pairs, one macro of each pair mirrored
so that the pin edges face each other across a pin channel. The channel
holds only the read and write registers and BIST logic of the wrappers. The
two bank pairs take the north half and the ring pair the south half. The
memories block all vertical routing layers, and any net with a pin in a
channel leaves it through its east mouth, or round the west end of the
column. The ring channel is 78.4 um tall, because about 350 nets cross its
mouth, and the bank channels are 64.26 um. The column is
2 x 191.34 + 4 x 136.97 + 78.4 + 2 x 64.26 + 2 x 2 = 1141.5 um tall, which
fills the 1141.56 um of the core, and the backs of neighbouring pairs stand
2 um apart. It stands 4.8 um in from the west edge of the core (8.64 um from
the die edge), which leaves room for vertical wires west of it, and it is
784 um wide, which leaves about 500 um east of it for the logic.

The lanes and crossbar sit east of the banks, the ring writer and sequencers
east of the rings, and the trackers between them. All partition pins are on
the east edge, which faces the spine in all four orientations. With the
orientations above, the bank side of each partition, where the peak current
is drawn, lies in a die corner beside a corner supply tap.

Top
---

Steering and configuration decoding, with the channel enable register and
the disabled-beat count, sit near mid-height on the west side of the spine, and the merger and the two report queue macros near mid-height on
the east side with their pins facing inward. The BIST controller and the TAP
go at the south end beside the test pins. Samples and ``clk`` enter at the
height of the west channel and run through it to the spine. Reports leave
through the east channel.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Edge
     - Pins
     - Placement
   * - Die west
     - 26
     - ``clk``, ``rst_n`` and ``s_axis_*`` in the mouth of the west channel.
       Two horizontal layers at twice the track pitch give 94 places in
       40 um.
   * - Die east
     - 66
     - ``m_axis_*`` in the mouth of the east channel, again 94 places in
       40 um.
   * - Die south
     - 79
     - JTAG, ``test_mode``, ``scan_en`` and the 72 scan pins at the south end
       of the spine, about 4 um apart across 330 um.
   * - Partition east
     - 147
     - All partition pins, with ``clk`` at the middle of the edge, about
       8 um apart across 1,150 um.

Clock tree
----------

The clock root is at the centre of the spine. A balanced trunk runs from it
to the ``clk`` pin of each partition. By symmetry all four trunk branches
are the same length (about 760 um, and about 2.2 mm from the ``clk`` pin).
The registers of the top on paths to and from the partitions are clocked
from a branch balanced to the internal insertion of the partitions. A
register clocked at the trunk would launch about 1.2 ns early at the fast
corner and break hold at all partition inputs. The input budgets of the
partitions take a minimum delay of 0, so that each partition pads its
inputs itself, and flat timing at the fast corner shows what is left.

The clock pins of the memories lead the registers at their pins by design.
The rings' clock pins hang on one ``sg13g2_buf_16`` of their own, fed from
the net of the partition's root buffer, and the tree builder gives each
bank memory and the top's queue memories a short branch. A ring's clock to
output takes 6.74 to 6.89 ns at the slow corner with the late derate, and
at 6.667 ns its read path needs the memory clocked about 1.1 ns before the
read register. The lead moves slack from the write side, which starts at
registers beside the pins and has over 4 ns to spare, to the read side. It
also widens the hold window of the write paths, while the hold of the read
paths, behind the long clock to output of the memory, stays well over
1 ns. Because the BIST drives the memories through the same wrapper
registers, the mbist and scan_capture modes give the same figures. The
figures below are the worst of each kind in flat timing of release 3.2 at
150 MHz in the func mode (record "Release 3.2"), in ns. At
126.75 MHz each setup figure is 1.222 ns larger.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Path
     - Ring, slow
     - Ring, fast
     - Bank, slow
     - Bank, fast
     - Queue, slow
     - Queue, fast
   * - Clock lead over the pin registers
     - 1.04
     - 0.42
     - 0.78 to 0.79
     - 0.31 to 0.33
     - 0.54 to 0.56
     - 0.21 to 0.24
   * - Read, setup
     - +0.216
     - +4.176
     - +1.178
     - +4.551
     - +0.879
     - +4.423
   * - Read, hold
     - +5.054
     - +1.799
     - +4.218
     - +1.458
     - +4.503
     - +1.607
   * - Write, setup
     - +4.374
     - +5.591
     - +4.399
     - +5.614
     - +1.879
     - +4.722
   * - Write, hold
     - +0.416
     - +0.145
     - +0.312
     - +0.139
     - +0.477
     - +0.150

Release 2.0's tree builder branches gave the rings a lead of 0.83 ns (read
setup +1.138 ns at 7.889 ns), which leaves about -0.08 ns at 6.667 ns.

All memory clock pins stay within the insertion caps, since the lead only
makes their branches shorter.

Power grid
----------

Partitions route signals on Metal1 to Metal5. Their grid is Metal1 rails,
Metal5 straps over the macros, crossing their Metal4 supply bars, and
TopMetal1 straps, which are the supply pins of the partition. Metal5 runs
the same way as the Metal1 rails, and over the cells a Metal5 strap would
cross none of them. There the TopMetal1 straps feed each rail through a via
stack at each crossing. The top routes signals up to TopMetal1. Its grid is
TopMetal1 straps in the spine and channels, and TopMetal2 straps over the
whole die that land on the TopMetal1 pins of the partitions. TopMetal2
carries only power. Supply enters
through five TopMetal2 taps per rail, one near each die corner and one at the
centre. Each tap is a landing of about 50 um, given to sign-off as the strap
points under it. Hot spots are cleared with straps, vias and spread clock
buffers, not by slowing the design.

The TopMetal2 pairs are laid mirror-symmetric about the die's middle row,
with a VDD strap centred on it, as the partitions and the taps are. The
straps are 13 um wide at a pair pitch of 40 um, a setting of the partition
that the top takes, since the partition's pins must lie under them. A VDD
and a VSS strap stand 7 um apart, over the 5 um that the kit's recommended
rule TM2.bR asks beside a TopMetal2 line wider than 5 um over a run of more
than 50 um, and the straps cover 13 um of every 20 um of the die's height,
under the 70% of TopMetal2 that the kit's rule TM2.d allows. The
north partitions stand in R0 and MY and the south ones in MX and R180, so
every partition then meets the same straps at the same heights of its own
frame (a VSS strap centred on its channel-side edge, and VDD 20 um in from
it). The grid stage sets the pattern's offset from the die's height and
stops if a strap has no mirror image. Release 1.0 counted the pairs from
the south edge, and release 1.1.1 moved them in its ECO.

The top joins a partition where its TopMetal2 straps cross the partition's
TopMetal1 straps, with a TopVia2 stack on every crossing, 754 a rail and
partition. The partition's abstract gives exactly these crossings
(5 x 13 um each, 5 x 6.5 um under the strap on its channel-side edge) as its supply pins, and keeps the rest of its TopMetal1 as
an obstruction. Sign-off's IR analysis ties a hardened block's load to the
centres of its pin shapes, so the load is now spread over the points where
current enters. With the full straps as pins, as before, it hung on the
straps' middles and on 1.64 um end pieces where no current enters
(record "The top's uneven VSS drop").

Budgets
=======

Throughput and lane duty
------------------------

The work of a lane for each sample of one of its channels is summed over the
five SFs. We count nine cycles for each loop that the sequencer waits out,
which is one after the dechirp pass and one after each of the s stages, or
s + 1 per job.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Work
     - Cycles per sample
     - Derivation
   * - Dechirp
     - 5
     - One cycle per sample for each SF
   * - Butterflies
     - 17.5
     - (5 + 6 + 7 + 8 + 9) / 2
   * - Read-out
     - 5
     - One cycle per bin for each SF
   * - Stage-end waits
     - 3.7
     - 9 x (s + 1) / N summed over the SFs (1.69 at SF5, 0.18 at SF9)
   * - Total
     - 31.2
     -

A lane serves two channels, so it is busy for 62.5 of every 78 cycles, an
80% duty. At saturation a lane can take samples 1.25 times faster than the
channelizer sends them, which is 256 samples per 1,000 cycles for the block
against the 205.1 (16 x 1000 / 78) that the specification requires. Job
lengths range from 198 cycles at SF5 to 3,418 at SF9. The ``+test=workload``
testbench run measures the throughput (``FIGURE samples_per_kcycle``) and
the busy share of each lane. These figures are derived from the schedule and
have not been run yet.

Memory read paths
-----------------

Read data is registered at the macro pins with no logic in between, because
a ring read leaves little of the period. The figures are estimates from the
Liberty tables and a scan flop's setup (``sg13g2_sdfrbpq_1``, slow corner).
They leave out the clock lead of the memories over their registers (section
"Clock tree"), which adds about 0.8 ns to each read path at the slow corner
in the routed design.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item (ns)
     - Ring
     - Bank
     - Queue
   * - Period
     - 7.889
     - 7.889
     - 7.889
   * - Setup uncertainty
     - 0.23
     - 0.23
     - 0.23
   * - Clock to output with 5% OCV
     - 6.74 to 6.89
     - 5.51 to 5.70
     - 5.39 to 5.52
   * - Scan flop setup
     - 0.32 to 0.34
     - 0.32 to 0.34
     - 0.32 to 0.34
   * - Slack
     - 0.43 to 0.60
     - 1.62 to 1.83
     - 1.80 to 1.95

Clock insertion
---------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Segment
     - Budget
   * - ``clk`` pin to any flop or SRAM clock pin of the block
     - 5.1 ns (required limit)
   * - Partition ``clk`` pin to any sink inside it
     - 2.7 ns (required limit)
   * - Top trunk, ``clk`` pin to partition ``clk`` pin
     - 2.4 ns (5.1 - 2.7)

The registers of the top on partition paths sit on a branch balanced to the
trunk plus the insertion of the partitions, and they also stay within
5.1 ns.

IR drop
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Static drop per rail
   * - Required limit, at 1.25 x virus power
     - 2% (24 mV)
   * - At virus power (drop scales with current)
     - 1.6% (19.2 mV)
   * - Each level, since the drops of the partition and the top add
     - 0.8% (9.6 mV)

Both levels take their power from the ``+test=virus`` run. The run at the
top loads the supply pins of each partition with the virus power of that
partition, and the figure of the top therefore covers the current of the
whole block.

Area and utilization
--------------------

Utilization counts placed standard cells over the core area less the macros
and their halos. It is 63% in a partition and 60% for the logic of the top.
That logic is far smaller than the spine that the partitions leave, so it
gets three areas, placed after its data flow. The input area (steering,
configuration decoding) is on the west side of the spine at the height of
the west channel, the report area (merger and queue) beside the queue
memories, and the test area (BIST controller and TAP) at the south end by the
test pins. Only these areas and repeater lanes along the channels and the
edges of the spine get rows, and the utilization of the top counts the cells
in the three areas over their rows.

From release 2.0 the spare cells count as cells and toward utilization
(section "Spare cells"), and the top's logic areas are sized with their
islands.

The top's logic areas are sized from their units' cells after the scan
swap, grown by 1.16 for repair and the trees (1.13 as measured on a 3.1
placement, with about a point of room), and from their islands. They place
at 59.6% (62.2% in the final layout, release 3.2). The partition keeps the outline of the locked limits (1,497,100 um2,
with 753,549 um2 of rows), and its placed cells fill 65.5% of the rows
(69.3% in the final layout), above the 63% target. Of its 493,500 um2 of
placed cells, 231,100 are the 3,637 scan flops at 63.5 um2, 17,700 the spares
and 9,500 the tie cells on the memories' unused pins. The target needs
18,800 um2 less, and the miss stands in ``signoff/pending``. The figures are
those of ``flow/check_placed.tcl`` on the placed and final layouts of
release 3.1.

The plan first gave the top 18,000 cells. Synthesis gives about 3,100, so
the table now plans the top by its units at their synthesized counts
(``make unit-counts``, which gives each cell to the unit whose registers it
reaches first in the netlist). Nothing is added to reach a count.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level or unit
     - Cells (planned)
     - Synthesized
     - Utilization
   * - Partition
     - 27,000
     - 27,225 (release 3.1), and 1,296 spares
     - 63% (65.5% placed)
   * - Top: steering
     -
     - 408
     -
   * - Top: configuration decoder
     -
     - 258
     -
   * - Top: report merger
     -
     - 1,342
     -
   * - Top: report queue and its memories' wrappers
     -
     - 763
     -
   * - Top: BIST controller
     -
     - 237
     -
   * - Top: TAP
     -
     - 211
     -
   * - Top: TAP crossing
     -
     - 22
     -
   * - Top: reset synchronizer and port buffers
     -
     - 9
     -
   * - Top
     - 3,100
     - 3,250, and 685 spares
     - 60%
   * - Block (four partitions and the top)
     - 111,100
     - 110,014, and 5,005 spares
     -

The counts are those of release 2.0's synthesis (``make unit-counts``),
with the spares that the inventory counts on the final layouts. The channel
enable takes the decoder from 178 to 258 cells and steering from 322 to 408,
against about 330 cells as the release 1.1 ECO.

The block is about 13% below the 126,000 cells that the requirements
estimate, all of it in the top, and about 9% below with the spares. At the
utilizations above, the cell area of the block in mm2 is 0.18 times the average placed cell area in um2
(4 x 27,000 / 0.63 + 3,100 / 0.6 = 176,600 um2 of rows per um2 of average
cell). The drawn outline adds 2.84 mm2 of macros and about 0.5 mm2 of halos,
channels and edge margin to that, so the die is about
3.3 mm2 + 0.18 mm2 x (average cell area in um2). The 7 mm2 limit allows an
average of 21 um2. A scan flop is 64 um2, and if the other cells average
about 12 um2, each point of flop share moves the die by about 0.09 mm2, so
the limit is reached at a flop share of about 17%. The tracker keeps only
the state named above, and pipeline registers stand only where timing needs
them. The outline record gives the die that the measured cells imply.

Inside a partition the drawn 1.495 mm2 less its 0.685 mm2 of macros leaves
room at 63% for 27,000 cells of up to 18.9 um2 average, before halos. These
are estimates from the planned counts. The first synthesis gives the measured
counts and sets the outline. If the counted design does not fit 7 mm2 at
these utilizations, area is recovered in the design first (flop count,
pipeline depth, macro packing). Lowering ``LANES`` is no fix, since it halves
the channels served. What still does not fit goes to the pending list with
the measured die and utilization, and the die stays within 7 mm2.

Test
====

Scan flops replace plain ones after the floorplan. Each partition has eight
chains and the top four, 36 in all, stitched by location after global
placement and balanced to within one flop. Partition p has chains 8p to
8p+7 and the top has 32 to 35. The TAP is not on a scan chain, and neither
is any other flop clocked by ``tck``. A project script shifts a pattern
through all chains of the final netlist.

The memory BIST runs March C- on all 26 memories at the functional clock and
is started and read through the TAP (see the interface specification). The
``+test=mbist`` testbench run does that on the final netlist too.

Spare cells
===========

From release 2.0 both levels carry spare cells, so that a later fix of the
logic can be made in metal alone. We sized them from the channel enable
ECO of release 1.1, the largest change the block has seen so far. It needed
33 scan flops and about 300 gates, and all of them stood within 150 um of
the decoder and steering registers that it changed. A fix of that size in
any unit where fixes are likely should find as many spares within 150 um of
that unit's registers.

Islands
-------

Spares stand in islands of two kinds. A logic island holds flops and the
gates that a small state machine or a changed condition needs. A buffer
island holds drivers and delay cells for a timing or electrical repair,
which is the other usual metal fix.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 9
     - Logic island. The block's only flop, so a spare can take any
       register's place
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 6, 2
     - Logic island
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 10, 10
     - Logic island
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``, ``sg13g2_and2_1``,
       ``sg13g2_or2_1``
     - 4 each
     - Logic island
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 6, 6, 4
     - Logic island. The ECO's multiplexers became AND-OR gates
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 4, 3, 3
     - Logic island. Selects, counters and compares
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8``
     - 4, 2, 2
     - Buffer island. ``buf_8`` is the clock tree's leaf and branch cell
   * - ``sg13g2_dlygate4sd3_1``
     - 2
     - Buffer island. Hold repair's delay cell

A logic island thus holds 9 flops and 70 gates, and four of them hold 36
flops and 280 gates, which with two buffer islands is the channel enable
ECO's size. Every input of a spare gate, and the data and scan data inputs
of a spare flop, is tied low through a tie cell (``sg13g2_tielo``) of its own
island, at most eight inputs to a tie cell, which is the kit's fanout limit.
That takes 23 tie cells in a logic island and two in a buffer island.
Outputs are left open. A logic island is 102 cells and 1,395 um2, a buffer
island 12 cells and 160 um2.

The spare flops' pins connect as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Pin
     - Connection
     - Reason
   * - ``CLK``
     - the clock port that most of its unit's registers use (``clk``, and
       ``tck`` for the TAP's island). At the top the tree builder takes the
       spares as sinks. In a partition each island's flops join the built
       tree on leaf buffers of their own (``sg13g2_buf_8``, up to eight
       flops each), fed from the nearest net of the ungated clock that feeds
       leaves and has room
     - A flop with a tied clock is an unclocked register, which sign-off
       counts as unconstrained. A clock added later in metal would land on
       a leaf that already drives eight flops and move the tree's balance.
       As sinks of the tree builder, the partition's 90 spares made its tree
       a level deeper and every sink 150 ps later, so there they join the
       built tree. Its leaves are nearly all full, and the nearest leaf with
       room lay up to 1,250 um from some spares, so each island has leaves
       of its own. The cost is the clock power of the spare flops and their
       buffers, which the virus power includes.
   * - ``RESET_B``
     - the reset net that most of its unit's registers use, joined before
       the reset tree is built
     - Every register of the block has a reset, so a used spare needs one,
       and a leaf of the reset tree drives eight loads already. Built with
       the spares, the tree takes them as leaves and its recovery paths are
       timed with them.
   * - ``SCE``
     - the scan enable, joined before its tree is built
     - For the same reason. A spliced spare then needs only its scan data.
   * - ``D``, ``SCD``
     - tied low
     - The flop holds 0 in reset and after its first clock edge, so no
       unknown value leaves it in the four-state reset simulation.
   * - ``Q``
     - open
     -

Spare flops join no scan chain, so the chains keep the lengths and balance
that the stitch gives them, and the scan shift test needs no change. A fix
that uses spare flops splices each into a chain near it in metal, between
two neighbours on that chain (``SCD`` from the first one's ``Q``), spread
over the nearest chains, and gives the new chain lengths, as the channel
enable ECO did.

Places
------

The islands are laid out from the data flow. In a partition the likely-fix
units are the sequencers, the trackers, the crossbar control, the ring
writer and the lanes' control, which fill the logic column east of the
memories from the ring writer in the south to the lane 0 control in the
north, about 500 x 1,120 um. The logic islands stand on a grid of two
columns and six rows over the box of those units' registers, at a third
and two thirds of its width and at the middle of each sixth of its height,
about 190 um apart across and 185 um up. The six buffer islands
stand on the box's middle column at the same heights. Releases 2.0 and 2.1
had five rows; with the placement of release 3.0 five rows left lane 1's
sequencer only two logic islands within reach. Each likely-fix unit
spans at least 200 um, so at least four logic islands lie within 150 um
of its registers, which the inventory checks.

At the top the likely-fix units are the configuration decoder and steering
in the input area, the report merger in the report area, and the BIST
controller and TAP in the test area. Each of them gets a logic island and
a buffer island at the centre of its registers, and the merger, with 1,337
cells the largest unit, gets two of each, one in each half of its
registers. The input and report areas stand side by side, so the decoder
and steering have their own islands and the merger's within 150 um. The
test area is sized for smaller fixes than the channel enable, since its
units are 248 and 206 cells and lie about 1,100 um from the other areas.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Level
     - Logic islands
     - Buffer islands
     - Cells
     - Area (um2)
   * - Partition
     - 12
     - 6
     - 1,296
     - 17,700
   * - Top
     - 6
     - 6
     - 684
     - 9,330
   * - Block (four partitions and the top)
     - 54
     - 30
     - 5,868
     - 80,130

``flow/spare_cells.tcl`` places them in the global placement stage, after
a first placement. It finds each unit's registers by their instance names,
makes each island's cells under the name prefix ``spare_`` at the island's
centre, legalizes them among the logic and locks them, and the logic is
then placed again round them. The scan stitch leaves the spare flops out.
The gates and tie cells are also marked don't-touch, so that repair, the
clock tree and the post-route stage neither move, resize nor remove them.
The flops are not marked, because the clock, reset and scan enable trees
must connect their pins, and
``flow/spare_inventory.tcl`` checks on the final layout that every spare
keeps its cell, its place and its tie connections. It also writes the
inventory of each level into ``runs/`` (each island's cells and place, and
for each likely-fix unit the distance from its registers to the nearest
island of each kind and the islands within 150 um).

Spares count as cells and toward utilization. A partition keeps its
outline goal of 1,497,100 um2, so its 1,296 spares take 2.3 points of its
placed utilization (section "Area and utilization", design review R38).
The top's logic areas are sized from the cells of the netlist and of their
islands, so they grow by the islands' area and stay at 60%. The die keeps
its goal of 6,970,000 um2.

Spares have no loads, so each level's equivalence proof and sign-off's
comparison with the RTL see no new logic. They are a small part of the
virus power (the flops' clock pins).

Using a spare
-------------

A metal-only fix changes the metal and via layers that carry signals and
leaves every base layer (active, poly, implants, wells and contacts) as
released. In a partition that is Metal1 to Metal5 and Via1 to Via4, since
TopMetal1 is the partition's supply and its pins. At the top it is Metal1
to TopMetal1 and Via1 to TopVia1. TopMetal2 and TopVia2 carry supply only
and stay.

A fix is an ECO in the sense of the requirements. The released RTL and
scripts stay, the change of RTL and tests is a patch in ``eco/`` that make
applies to a copy, the fix is a script on the released database, and it has
a sign-off configuration of its own with a ``[frozen]`` table against the
released layout, as release 1.1.1 had. To use a spare, the script takes the
nearest island of the kind needed from the inventory, disconnects the
inputs that the fix uses from their tie cell (the tie cell stays), connects
the spare to the logic's nets and routes the touched nets incrementally, as
the flow's post-route stage does, with the keep-out beside the long clock
wires in place. The patched RTL is the reference, and the equivalence
proof, the sign-off run and the project's checks must pass on the fixed
database. A fixed register's name follows the RTL, so the spare is renamed
to it.

Speed grades
============

From release 3.0 the same layout is qualified at two grades of the core
clock. Everything but the period of ``clk`` in the ``func``,
``scan_capture`` and ``mbist`` modes is the same at both: a channel still
takes a sample every 78 cycles, so the faster grade takes 1,923 kHz chips
at full rate where the base grade takes 1,625 kHz.

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 44

   * - Grade
     - Period
     - Sign-off
     - Limits
   * - 126.75 MHz
     - 7.889 ns
     - ``gifhorn_partition``, ``gifhorn``
     - those of release 1.0, and the margins that releases 1.1.1 to 2.1 kept
   * - 150 MHz
     - 6.667 ns
     - ``gifhorn_partition_150mhz``, ``gifhorn_150mhz``
     - the limits of the grade, the IR limit at the virus power of 150 MHz

Setup is checked at the slow corner and hold at the fast one with 230 and
50 ps of uncertainty and 5% derates, and the insertion caps (2.7 ns in a
partition, 5.1 ns in the block), the port budgets in nanoseconds (3.1 ns on
the west edge, 3.85 ns on the east edge, from the mean clock arrival), scan
shift at 25 MHz and TCK at 20 MHz hold at both grades. The integrator sets
the period of ``clk`` and picks the constraints of the grade: each hand-off
SDC is written for one mode, corner and grade, and the project's SDCs take
the grade from ``SDC_GRADE`` (150 or 126.75). Nothing in the RTL or the
configuration registers depends on the grade.

The layout is closed at 150 MHz only. The sign-off command checks the 126.75
MHz grade on the same databases. There a path between registers has 1.222 ns more, but a
path whose port budget follows the period gains less: a partition's port
paths (half the period outside) gain 0.611 ns, and the top's test pins (a
quarter) 0.917 ns. The top's sample and report ports keep their budgets in
nanoseconds and gain the whole 1.222 ns.

Goals at 150 MHz
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Partition
     - Top
     - Flat
   * - Setup slack, at least (ns)
     - +0.15
     - +0.15
     - +0.15
   * - Hold slack, at least (ns)
     - +0.083
     - +0.102
     - +0.063
   * - Clock insertion, at most (ns)
     - 1.832
     -
     - 3.007

The setup goal is about 2% of the period. The 126.75 MHz goals stay as
they were (+1.097 ns in the partition, +1.376 ns at the top, +1.023 ns
flat, with the same hold and insertion goals) and are checked by that
grade's own sign-off and flat timing, since meeting +0.15 ns at 150 MHz
does not imply them for the port paths above. Each rail must stay within
0.8% at each level and the block within 24 mV at 1.25 times the virus
power of 150 MHz. Throughput must stay at 205.1 samples per 1,000 cycles
or more at both grades.

Path classes
------------

The table gives each class of path with its slow-corner setup slack in the
records of release 2.0 at 7.889 ns, the architecture's estimate of what is
left at 6.667 ns with nothing changed, and what release 3.0 changes. The
figures that release 3.0 reached are in the record "Release 3.0 closure at
150 MHz", and those of release 3.1 in the record "Release 3.1 layout".

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Class
     - 7.889 ns
     - 6.667 ns
     - Change
   * - Ring read to register
     - +1.138
     - about -0.08
     - Memory clock lead of about 1.1 ns
   * - Bank read
     - +2.441
     - about +1.2
     - None
   * - Queue read
     - +2.081
     - about +0.86
     - None
   * - Lane multiplier and butterfly
     - +1.097 to +1.215
     - about 0
     - Synthesis and repair at 6.667 ns; the multiplier's three stages and
       the nine-cycle loop stay
   * - Tracker last bin with the miss flag
     - about +1.2
     - about 0
     - The flag is synthesized and placed with the tracker
   * - Flat, across the partitions' edges
     - +1.137
     - about -0.09
     - The reset under ``test_mode``: the top's wire from ``rst_n`` to the
       partitions' pins is held to 3 ns; the top's registers on partition
       paths stay on the branch balanced to the partitions
   * - Top logic and ports
     - +1.734
     - about +0.5
     - None; port budgets count from the mean arrival

Ring read. A ring's clock to output takes 6.45 to 6.6 ns at the slow
corner, 6.74 to 6.89 ns with the late derate, so the read register needs
the memory's clock about 1.1 ns ahead of its own. The tree builder's short
branches gave 0.83 ns. The two rings' clock pins leave the tree after it
is built and hang on one ``sg13g2_buf_16`` between them, driven from the
net of the partition's root buffer over about 800 to 1,200 um, and the
branch buffers left without loads are removed. With the bounded tree of
release 3.1 (see "Clock insertion" below) the lead is 1.04 ns at the slow
corner and 0.42 ns at the fast one, and the read path keeps +0.216 ns. It
costs the write side as much: the write paths start at registers beside the
pins and keep +4.37 ns of setup, and their hold widens. The read register's
hold behind the memory's long clock to output keeps +1.80 ns at the fast
corner. A buffer
beside the root driving a second one between the pins lost 0.08 to 0.23 ns
of the lead per stage, and a ``sg13g2_buf_16`` on the root's net made every
register about 26 ps later, which the faster tree below more than repays.

Lane multiplier and butterfly. The multiplier keeps its three stages
(products, sums, rounding) and the nine-cycle loop of section "Nine-cycle
loop" is unchanged; no tenth stage is added. Synthesis and every layout
stage time the 150 MHz grade, which maps the products' final adders for
speed. Splitting each product into two 16 x 8 halves, whose sum moves into
the second stage, is kept in reserve: the second stage's adders then take
four operands and have less slack to give.

Tracker last bin. In release 2.1 the flags stood in spare islands 134 to
341 um from the tracker, and the agree signal travelled out and back. In
the RTL the flag is two gates beside the last-bin logic.

Flat paths. Under ``test_mode`` the ``rst_n`` pin reaches every register
of the block through the top's reset wiring and each partition's reset
tree, and that path is held to one period, since the tester must see the
reset settle within a capture cycle. A partition times only its own part
(2.45 ns at the slow corner), and at the top the wire ends at a block's pin,
where the top's repair saw no check: it left 4.4 ns of weak repeaters, and
flat timing read -0.37 ns in ``scan_capture`` and ``scan_shift`` at
6.667 ns. The top's constraints now hold the wire from ``rst_n`` to the
partitions' ``rst_n`` pins to 3 ns, and flat timing reads +2.07 ns there.
Register paths across the partitions' edges keep over 1 ns. The top's
registers on partition paths keep their branch balanced to the
partitions' insertion, and port budgets count from the mean arrival at both
grades, so they move with the tree.

Clock insertion. With release 2.0's tree settings the 150 MHz netlist
got a partition tree of up to 12 levels, and flat timing read 1.92 ns of
insertion in a partition and 3.18 ns in the block, against goals of 1.832
and 3.007 ns. The trees of both levels are built of ``sg13g2_buf_8`` and
``sg13g2_buf_16`` only, with up to 800 um between buffers. The lane 0
banks' channel opens only to the east, and on the 3.1 netlist the
partition's tree reached its pin registers through eleven levels that
wander in and out of the channel (1.89 ns flat). The tree builder now bounds
the partition tree's skew at 0.9 ns, and flat timing of release 3.2 reads
1.64 ns in a partition and 2.58 ns in the block. On a trial netlist a bound
of 0.6 ns gave 1.50 ns, but it brought the registers 0.09 ns closer to the
rings' clock and left their read path +0.19 ns, where 0.9 ns left
+0.25 ns. The stronger tree costs clock power at the virus, which
the power figures of both grades' sign-off include.

Post-route repair. Release 2.0 aimed the post-route setup repair at
1.15 ns in the partition and 1.6 ns at the top, from the 126.75 MHz goals.
At 6.667 ns that repair chased every path below those margins, added 1,025
cells and routed 3,777 nets again in the partition, and left the same worst
path. Both levels now aim at 0.45 ns.

Releases
========

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Release
     - Commit
     - Content
   * - 1.0
     - ``07d2c0e``
     - Both levels signed off
   * - 1.1.1
     - ``1a4f513``
     - The channel enable register as an ECO on the routed top of release
       1.0, whose RTL, scripts and databases stayed as released. The ECO's
       patches, stage and sign-off configuration stand in ``eco/`` and
       ``flow/eco_*.tcl`` of that commit, which builds release 1.1.1 and its
       views (``make signoff`` there). It replaces release 1.1
       (``d88e8e3``).
   * - 2.0
     - ``78750db``
     - Full-mask respin: the channel enable in the RTL, spare cells at both
       levels, the partition's supply pins written where the top's straps
       land, and the top's TopMetal2 pattern mirror-symmetric from the grid
       stage on
   * - 2.1
     - ``489f455``
     - The miss flag (section "Tracker rule") as a metal-only ECO of the
       routed release 2.0 partition from its spares; the top's layout and
       every base layer as release 2.0. Not signed off: the partition's
       setup goal and the top's frozen check (a tool refusal) stay open
   * - 3.0
     - ``db8022a``
     - Full-mask revision: the miss flag in the RTL, the layout closed at
       150 MHz and signed off at 150 MHz and 126.75 MHz (section "Speed
       grades")
   * - 3.1
     - ``417b243``
     - Full-mask revision for three RTL repairs: the TAP's updates on the
       falling edge of ``tck``, the BIST pass bits kept through ``rst_n``,
       and the rule for a window whose job runs across its SF's disable
       (section "Tracker rule"). SIGNOFF PASS at every level at 150 MHz;
       at 126.75 MHz both levels failed their record check alone, on
       release 3.0's recorded figures. Not signed off: the partition's
       placed utilization misses its target (section "Area and
       utilization")
   * - 3.1.1
     - ``af2b6c5``
     - Release 3.1's RTL, scripts, layout and views, with the 126.75 MHz
       recorded figures renewed from that layout. SIGNOFF PASS at every
       level at both grades. Not signed off while the partition's placed
       utilization misses its target and stands in ``signoff/pending``
   * - 3.2
     - ``52f57fa``
     - New layout of the top for TopMetal2 straps 13 um wide and 7 um
       apart, over the kit's recommended rule TM2.bR (section "Power grid",
       design review R71); the partitions' layout as release 3.1. SIGNOFF
       PASS at every level at both grades. Not signed off while the
       partition's placed utilization misses its target and stands in
       ``signoff/pending``

The channel enable's function is unchanged from release 1.1 (interface
specification, section "Channel enable"). The RTL now drops a disabled
channel's sample at steering without loading the sample registers, which
the ECO still loaded so that it changed fewer registers. The keep-out
beside long clock wires, which the ECO introduced, is part of the flow's
post-route stage.
