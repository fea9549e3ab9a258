===================================
Gifhorn-PDB interface specification
===================================

The block is seen through two AXI4-Stream ports on ``clk``, an IEEE 1149.1
TAP on ``tck`` and the scan pins. Samples and configuration come in on
``s_axis`` and reports go out on ``m_axis``. Inside, the top talks to each of
the four partitions over a registered port set, which is specified here too
because each partition is signed off separately. The function, clocks and
minimum reset lengths are in the Gifhorn-PDB specification.

Block ports
===========

All outputs of ``gifhorn`` come from a register. ``tdo`` comes from a
register on the falling edge of ``tck``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, low active
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Beat offered
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Beat taken when high together with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - in
     - 16
     - ``clk``
     - Sample (I in 15:8, Q in 7:0, two's complement) or configuration word
   * - ``s_axis_tid``
     - in
     - 4
     - ``clk``
     - Channel 0 to 15, ignored on configuration beats
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - High on a configuration beat
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Ends a configuration packet, ignored on sample beats
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - Report offered
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - Report taken when high together with ``m_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - Report
   * - ``tck``
     - in
     - 1
     -
     - Test clock, asynchronous to ``clk``
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - ``tck``
     - TAP mode select and data in
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - TAP data out, changes on the falling edge of ``tck``
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, low active
   * - ``test_mode``
     - in
     - 1
     - static
     - High in both scan modes, passes the resets straight from the pins
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan enable and the clock gates' test enable
   * - ``scan_in``
     - in
     - 36
     - ``clk``
     - Chains 8p to 8p+7 belong to partition p, 32 to 35 to the top
   * - ``scan_out``
     - out
     - 36
     - ``clk``
     - As ``scan_in``

Sample stream
=============

A beat with ``s_axis_tuser`` low is a sample of channel ``s_axis_tid``. A beat
is transferred in each cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high, and the block takes at most one beat a
cycle. The block keeps up with 16 channels at one sample each every 78
cycles, as the section "Throughput and lane duty" of the Gifhorn-PDB
specification shows.

Channel c goes to partition ``c / (2*LANES)`` as local channel
``c % (2*LANES)``. Beats are taken in order, so a sample for a partition that
cannot take it holds the beats behind it. A beat for a channel that no
partition serves is accepted, dropped and counted in the next status report,
and it does not hold the stream. At ``LANES = 2`` all 16 channel numbers are
served.

From release 1.1 a channel can also be disabled in ``CHANNEL_ENABLE`` (see
"Channel enable" below). A sample of a disabled channel is accepted, dropped
and counted in the next status report, it never waits for a partition and
it does not hold the stream. Release 1.0 has no such register and passes
every served channel to its partition.

``s_axis_tready`` is low:

* during ``rst_n`` and until all partitions are ready for samples,
* from a memory BIST command until all partitions have finished their
  hand-back reset,
* while the two-entry steering buffer is full, which happens when a
  partition has stopped taking samples because a lane has fallen behind.

Configuration
=============

Beats with ``s_axis_tuser`` high form configuration packets. A packet is a
sequence of register writes of two beats each. The address beat carries the
register address in ``tdata[7:0]`` with ``tdata[15:8]`` zero, and the data
beat carries the value. ``s_axis_tlast`` is set on the last data beat of the
packet. Configuration beats may be interleaved with sample beats, and the
decoder keeps its place in a packet across them. For example, the packet
``0x0001, 0x0050 (tlast)`` sets the threshold to 5.0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 10 50

   * - Address
     - Register
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``SF_ENABLE``
     - 4:0
     - 0x1F
     - Bit i enables SF 5+i
   * - 0x01
     - ``THRESHOLD``
     - 7:0
     - 0x40
     - Detection threshold, unsigned Q4.4 (0x40 is 4.0)
   * - 0x02
     - ``CONTROL``
     - 0
     - 0
     - Exercise bit. Each idle memory port cycle becomes a discarded read or
       a fully masked write, the multiplier and butterfly run on full-scale
       operands in each idle cycle, and all clock gates are held open.
   * - 0x03
     - ``STATUS_REQUEST``
     -
     -
     - A write of any value queues one status report
   * - 0x04
     - ``CHANNEL_ENABLE``
     - 15:0
     - 0xFFFF
     - Bit c enables channel c (from release 1.1)

Bits of the data beat beyond those listed are ignored. The registers are
write-only. They are reset by ``rst_n`` only, and a memory BIST leaves them
as they were. The decoder counts the following errors in the status report.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Error
     - Effect
   * - Address beat with ``tdata[15:8]`` not zero
     - The next configuration beat is taken as its data and discarded
   * - Address beat with ``s_axis_tlast`` high
     - No write, the packet ends and the next beat is an address beat. With
       ``tdata[15:8]`` not zero as well, it counts once, as this error
   * - Write to an address above 0x04 (above 0x03 in release 1.0)
     - Ignored

A write reaches the partitions before any sample beat that was accepted
after its data beat. Settings then take effect as follows:

* ``SF_ENABLE`` is read when a window completes, and a window of a disabled
  SF is not queued. It is read again when the job of the window starts, and
  a job whose SF has been disabled by then is dropped without a report.
* ``THRESHOLD`` is sampled once at the start of each job and used for that
  window.
* Disabling an SF (its bit going from 1 to 0) clears the count, hold-off
  and miss flag (release 2.1) of that SF in all channels and drops its
  queued windows. The noise mean and last bin are kept. Count, hold-off and
  miss flag stay clear until a window whose job starts after the disable is
  applied. A job of that SF that is running at the disable ends normally,
  and its window updates the noise mean and last bin but sends no report,
  even as the fourth qualifying window.
* Windows that completed before a write may be processed with either the old
  or the new setting.

Channel enable
--------------

``CHANNEL_ENABLE`` is added in release 1.1 and is not in release 1.0, which
counts a write to 0x04 as a configuration error. Its write does not go out
on the ``cfg_`` bus, so the partitions are not told.

A sample beat is judged when it reaches the head of the two-entry steering
buffer, which keeps the beats in their order of acceptance. A sample beat
accepted after the data beat of a ``CHANNEL_ENABLE`` write is judged by the
new value, and one accepted before it by the old value. A beat of a disabled
channel leaves the buffer in the cycle in which it reaches the head, whether
or not its partition is ready, and is counted in bits 15:0 of the next status
report. ``s_axis_tready`` is never held low for such a beat, so the beat is
accepted in the cycle in which it is offered unless the stream is already
held for one of the reasons listed under "Sample stream". A beat for a
channel that no partition serves is counted as unserved, whether or not its
bit is set.

While a channel is disabled its partition receives no samples, so the
channel's ring, sample count and window counts stand still. Windows that
completed before the disable are processed and can report as usual. When the
channel is enabled again, its next sample is written after the last one that
the partition received, and the sample count and the window numbers continue
from there. Window k of SF s still holds received samples kN to kN+N-1 of
the channel, counted without the gap, so a window that spans the gap holds
the samples received before the disable followed by those after it, with
nothing to mark the gap. Such a window is processed like any other window,
it updates the noise mean, it counts towards the four qualifying windows and
it can report. The tracker state of the channel (count, hold-off, miss flag,
noise mean and last bin) is also kept across the gap, so a report can rest on
windows from both sides of it. From release 2.1 a run that held off before
the disable also survives one window that spans the gap and fails, so a new
preamble within one bin of the old last bin continues the old run and is not
reported, where release 2.0 reported it with its fourth window. For example,
a run at bin 60 reports with window 13, window 16 spans the disable and
holds noise, and a preamble at bin 61 from window 17 on gives no report; one
at bin 124 ends the run with window 17 and reports with window 20, as in
release 2.0. The same holds in both releases when the window that spans the
gap qualifies and agrees. A gateway that must hear of every preamble after
enabling a channel again can turn the SFs off and on with the enable. That
clears count, hold-off and flag of every channel at those SFs, so runs in
progress on the other channels report again. At SF s (N = 2^s) the window that spans the gap completes
after at most N - 1 new samples, and the first window of new samples alone
after at most 2N - 1. A report rests on new samples alone once its four
qualifying windows are whole new windows, which takes at most 5N - 1 new
samples (2,559 at SF9). A gateway that needs reports from new samples alone
ignores the reports of a channel for that long after enabling it again.

A memory BIST while a channel is disabled restarts its sample and window
counts at 0 in the hand-back reset, as for every channel, so the channel
then starts afresh when it is enabled again.

Reports
=======

A report is one 64-bit beat on ``m_axis``. Once ``m_axis_tvalid`` is high it
stays high, and ``m_axis_tdata`` holds, until the cycle in which
``m_axis_tready`` is high. The queue reads one report at a time into the
output register, so ``m_axis`` carries at most one report every four cycles.
Bits 63:62 give the kind.

Preamble report (kind 0):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:62
     - 0
   * - 61:60
     - Partition
   * - 59:57
     - Local channel (the channel is partition x ``2*LANES`` + local
       channel)
   * - 56:54
     - SF - 5
   * - 53:45
     - Bin of the peak, 0 to N-1
   * - 44:29
     - Peak magnitude, unsigned
   * - 28:13
     - Noise mean that the window was compared against (before the update
       of this window)
   * - 12:5
     - Window number modulo 256 (the window count of the channel at that SF,
       from 0)
   * - 4:0
     - Drop count, saturating at 31

Status report (kind 1), one for each write to ``STATUS_REQUEST``, with up to
255 requests waiting at once (see "Requests that meet" below):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:62
     - 1
   * - 61:48
     - 0
   * - 47:32
     - Beats for unserved channels dropped since the last status report,
       saturating at 65,535
   * - 31:16
     - Configuration errors since the last status report, saturating at
       65,535
   * - 15:0
     - Sample beats of disabled channels dropped since the last status report,
       saturating at 65,535 (from release 1.1; 0 in release 1.0)

All three status counts are taken and cleared when the status report enters
the queue. A memory BIST leaves them as they were.

While the report queue holds at most 254 reports, a status report counts
exactly the beats accepted before the data beat of its ``STATUS_REQUEST``
write, and every beat accepted after that data beat counts in the next status
report. This holds whatever the steering buffer holds, because beats leave it
in their order of acceptance and the count is taken in the cycle after the
data beat leaves. For example, 40 beats of disabled channels, a
``STATUS_REQUEST`` write and 64 more such beats at one beat a cycle give status
reports with 40 and then 64 in bits 15:0, although the 41st beat is dropped in
the very cycle in which the first report takes the count. A request that meets
a fuller queue waits, and its counts then include later beats (see "Requests
that meet").

With the steering buffer, the report queue and the output register empty and
``m_axis_tready`` high, a status report is on ``m_axis`` 7 cycles after the
transfer of its data beat: for a transfer in cycle c, ``m_axis_tvalid`` is
first high in cycle c + 7.

Reports of one channel and SF leave in window order. The order between
reports of different channels or SFs is free, and so is the place of a status
report among preamble reports.

A preamble gives one report at each SF at which it meets the rule, with its
fourth qualifying window there (specification, section "Tracker rule"). It
can meet the rule at more than one SF: an SF5 preamble of eight upchirps
also reports at SF6, whose windows each hold two of its upchirps. From release 2.1 one window that
fails to qualify, or qualifies at a bin that does not agree, inside a
preamble that has already reported does not end it: the next window that
qualifies and agrees continues the preamble without a report. Two such
windows in a row end it, and the next report of that channel and SF comes
with the fourth qualifying window after them. For example, a tone at bin 100
of SF7 in windows 10 to 21 with window 16 faded gives one report, with
window 13, where release 2.0 gave a second one with window 20. With windows
16 and 17 faded it gives a second report with window 21 in both releases. A
failing window before the first report, an SF disable and a memory BIST
behave as in release 2.0: the disable and the hand-back also end a bridged
preamble, so the next report again needs four qualifying windows.

The report queue holds 256 reports, and one more can wait in the output
register. While the queue is full the partitions hold their reports, and
further reports are dropped. The drop count of a preamble report is the
number of reports that its partition dropped since its previous sent report.
Each dropped report is counted once, in a later report of its partition,
unless the count has saturated or a reset or BIST hand-back clears it first.
Reports still in the queue when a memory BIST starts are discarded without a
count. A report already in the
output register stays there until it is taken.

Partition ports
===============

All ports of ``gifhorn_partition`` are registered inside the partition,
except ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and the scan ports. The
partition carries no strap, so all four copies are one netlist, and the top
fills in the partition number of each report.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - As at the top. The partition has a separate ``rst_n`` synchronizer.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - The eight chains of the partition
   * - ``sample_valid``
     - in
     - 1
     - One sample this cycle
   * - ``sample_channel``
     - in
     - 3
     - Local channel 0 to ``2*LANES - 1``
   * - ``sample_data``
     - in
     - 16
     - As ``s_axis_tdata``
   * - ``sample_ready``
     - out
     - 1
     - Credit for samples (below)
   * - ``cfg_valid``
     - in
     - 1
     - One register write this cycle
   * - ``cfg_address``
     - in
     - 8
     - 0x00 to 0x02
   * - ``cfg_data``
     - in
     - 16
     - Value
   * - ``report_valid``
     - out
     - 1
     - One-cycle pulse per report
   * - ``report_data``
     - out
     - 64
     - Report with bits 61:60 zero
   * - ``report_ready``
     - in
     - 1
     - Room at the top (below)
   * - ``bist_enable``
     - in
     - 1
     - BIST owns the memories while high
   * - ``bist_read``, ``bist_write``
     - in
     - 1 each
     - One March operation this cycle, not both at once
   * - ``bist_address``
     - in
     - 9
     - Address of the operation on all memories of the partition
   * - ``bist_invert``
     - in
     - 1
     - Data background, 0 for all zeros and 1 for all ones
   * - ``bist_ready``
     - out
     - 1
     - Loops drained and memories held
   * - ``bist_pass``
     - out
     - 1
     - No read mismatch since ``bist_enable`` rose

Sample credit
-------------

The top may send a sample only in a cycle in which its registered copy of
``sample_ready`` is high, and at most one a cycle. The partition has an
8-entry input FIFO and drives ``sample_ready`` high only while at least 5
entries are free. That covers the four-cycle loop from the register at the top
through the input register of the partition, the FIFO count and the output
register of the partition back to the register at the top. ``sample_ready`` is
low while the partition is in reset, while ``bist_enable`` is high and during
the hand-back reset.

Configuration writes
--------------------

The top broadcasts each write to ``SF_ENABLE``, ``THRESHOLD`` and
``CONTROL`` to all partitions as a one-cycle ``cfg_valid`` with address and
data. There is no handshake, and the partition takes all writes. The path
has the same latency as the sample path, so a write and the samples after it
keep their order.

Report handshake
----------------

``report_valid`` is a one-cycle pulse, and ``report_data`` is valid in that
cycle. The partition may start a report only when its registered copy of
``report_ready`` is high and it sent no report in the previous 7 cycles. The
top has a one-report buffer for each partition and drives ``report_ready``
high only while that buffer is empty, and it accepts all pulses. The
7-cycle gap covers the loop from a report through the buffer at the top and
``report_ready`` back to the partition. A report is therefore only started
against a ``report_ready`` that already reflects the previous one.

Each lane holds one finished report until the partition sends it, and the
partition serves its lanes round robin. A report that finishes while its
lane still holds one is dropped and counted in a 5-bit saturating counter.
The count goes out in the next report of the partition and is then cleared.

Memory BIST
-----------

When ``bist_enable`` rises, the partition stops issuing memory operations,
lets the nine-cycle loops drain and then raises ``bist_ready``. The top
sends operations only while ``bist_ready`` is high in all partitions. A
``bist_write`` writes the background given by ``bist_invert`` at
``bist_address`` in all memories of the partition. A ``bist_read`` reads
there and compares with that background. The 256-word memories ignore
operations with ``bist_address[8]`` high. An operation reaches the macros two
cycles after the top drives it, and the wrapper compares the data two cycles
after the read reaches the macro. ``bist_pass`` is set to 1 when
``bist_enable`` rises and falls on the first mismatch. The top samples it
while ``bist_enable`` is still high and at least 8 cycles after the last
operation. When ``bist_enable`` falls, the partition runs its hand-back
reset, drops ``bist_ready`` and then raises ``sample_ready``.

Test access port
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0001, and Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 56

   * - IR
     - Instruction
     - DR bits
     - Use
   * - 0001
     - ``IDCODE``
     - 32
     - Captures 0x16DB0001 (version 1, part 0x6DB0, manufacturer field 0,
       bit 0 set)
   * - 0010
     - ``BIST_CONTROL``
     - 1
     - Update-DR with 1 starts a memory BIST, with 0 it does nothing. The
       captured value is not specified.
   * - 0011
     - ``BIST_STATUS``
     - 9
     - Captures the BIST status (below)
   * - any other
     - ``BYPASS``
     - 1
     - Bypass

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - ``BIST_STATUS`` field
   * - 0
     - Running
   * - 1
     - Done
   * - 2
     - Pass, all memories
   * - 6:3
     - Pass of partition 0 to 3
   * - 8:7
     - Pass of report queue macro 0 (report bits 31:0) and 1 (report bits
       63:32)

To test the memories, load ``BIST_CONTROL``, shift in 1 and pass through
Update-DR. Then load ``BIST_STATUS`` and capture it until running is 0 and
done is 1. The pass bits are valid while done is 1. Selecting an instruction
alone does not start a test, and a command that comes while a test runs is
discarded. ``BIST_STATUS`` reads 0 until the first test starts.

The instruction register and the ``BIST_CONTROL`` command are updated on the
falling edge of ``tck`` in Update-IR and Update-DR, as IEEE 1149.1 asks, so
``tck`` may be stopped low after either state. The command reaches the
``clk`` side through a synchronizer, so the test starts a few ``clk`` cycles
after the falling edge of ``tck`` in Update-DR, depending on the phase of the
two clocks. From there on a test of an idle block (no beat waiting on
``s_axis`` and no job in any lane) has a fixed length. ``s_axis_tready`` is
low for exactly 5,160 consecutive cycles (40.7 us at 126.75 MHz), counted from
the first cycle in which it is low after the command to the last one before
it rises again. They hold the 5,120 operations of the March, the drain of the
steering buffer and the lanes, 16 settle cycles and the hand-back reset.
Done is set and running is cleared on the ``clk`` side in the last of those
cycles, and ``BIST_STATUS`` captures show them once they have passed a
two-flop synchronizer on ``tck``. In
mid-traffic only the drain gets longer.

``rst_n`` alone clears running and done on the ``clk`` side and keeps the
pass bits, which only the start of the next test clears. A capture at either
of the first two rising edges of ``tck`` after ``rst_n`` is asserted can
still show the flags from before it, with the pass bits of the last test
when done is 1. Later captures show 0x000 until the next test starts.

Status reports that wait through the test (the queue was full when the
command came) enter the emptied queue one a cycle at the end of the
hand-back. For a rise of ``s_axis_tready`` in cycle c and w waiting status
reports, the first is on ``m_axis`` in cycle c + 3 + w if the output register
is free, and the others follow.

Reset behaviour at the ports
============================

No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Port
     - In reset
     - After release
   * - ``s_axis_tready``
     - 0 (``rst_n``)
     - Rises once all partitions have raised ``sample_ready``. A beat
       offered in the first cycle of ``s_axis_tready`` high is taken like any
       other.
   * - ``m_axis_tvalid``
     - 0 (``rst_n``)
     - Rises with the first report. ``m_axis_tdata`` is not specified while
       ``m_axis_tvalid`` is low.
   * - ``tdo``
     - (``trst_n``)
     - Meaningful only in Shift-IR and Shift-DR
   * - ``sample_ready``
     - 0 (``rst_n``)
     - Rises when the synchronized reset of the partition ends.
   * - ``report_valid``, ``bist_ready``
     - 0 (``rst_n``)
     -
   * - ``report_ready``
     - 0 (``rst_n``)
     - High while that partition's buffer at the top is empty
   * - ``sample_valid``, ``cfg_valid``, ``bist_enable``, ``bist_read``,
       ``bist_write``
     - 0 (``rst_n``)
     -

``rst_n`` alone leaves the TAP in its state. A TAP command whose request
reaches the output of the request synchronizer on the ``clk`` side while the
``clk`` domain is in reset is acknowledged and discarded. The ``clk`` domain
is in reset while ``rst_n`` is asserted and for the two ``clk`` edges of its
reset synchronizer after the release. A command whose request is seen there
later runs.

``trst_n`` alone leaves the streams running and a running BIST going on, and
it cancels a command that the ``clk`` side has not yet taken.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Ring write and ring read in one cycle
     - The write wins and the read waits one cycle.
   * - Report queue write and read in one cycle
     - The write wins and the read waits one cycle. The output register
       keeps ``m_axis`` supplied meanwhile.
   * - Bank read of a word with a write in flight
     - Not issued. The sequencer waits out the nine-cycle loop at each
       stage end, and an assertion in the crossbar checks it.
   * - Configuration write against a window that uses the setting
     - Settings are sampled at the start of each job. Windows completed before
       the write may use either setting. Disabling an SF clears its count and
       hold-off.
   * - Two partitions report in one cycle
     - Both are buffered at the top. The merger takes them round robin, and
       their order is free.
   * - Two lanes of one partition finish in one cycle
     - Each lane holds its report, and both are sent in either order.
   * - ``report_ready`` low when a report finishes
     - The lane holds it. A further report from that lane is dropped and
       counted in the drop count of the next report of the partition.
   * - Beat for an unserved channel
     - Accepted, dropped and counted in the status report. It does not stall
       the stream.
   * - Sample beat of a disabled channel (from release 1.1)
     - Accepted, dropped and counted in bits 15:0 of the status report. It
       leaves the steering buffer when it reaches the head and does not stall
       the stream.
   * - ``CHANNEL_ENABLE`` write with sample beats before and after its data
       beat (from release 1.1)
     - Beats accepted before the data beat are judged by the old value, and
       beats accepted after it by the new value.
   * - Disabled beat dropped in the cycle in which the status report takes
       the count (from release 1.1)
     - The beat counts in the next status report, which starts at 1. The
       other two counts behave the same way.
   * - Sample beat for a partition with ``sample_ready`` low, with beats
       behind it
     - The beat waits, and all beats behind it wait too, configuration
       beats included.
   * - Status request while the queue is full
     - The status report waits at the merger, and its counts go on counting
       until it enters the queue. At most 255 requests wait. A request that
       arrives while 255 wait is lost, so those requests give 255 status
       reports in all.
   * - Memory BIST command in mid-traffic
     - ``s_axis_tready`` falls, samples already accepted and reports still in
       the queue are lost, and the hand-back reset restarts the sample and
       window counts of all channels at 0. A half-accepted configuration
       packet continues after the test, and a report in the output register
       keeps ``m_axis_tvalid`` high until it is taken.
   * - TAP command against ``trst_n``
     - ``trst_n`` cancels a pending command.
   * - TAP command against ``rst_n``
     - A command in flight is acknowledged and discarded.
   * - Reset on the very edge at which the ``clk`` side takes a command
     - The order is free. Either the command completes or there is none.
