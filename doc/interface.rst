Interface
=========

This manual gives what is seen at the ports and registers of ``pvc_top`` and of
its partition ``pvc_part``. It is the reference for the testbench and the
reference model. Timing budgets and the floorplan are in the specification.

Conventions
-----------

Every port is synchronous to the rising edge of ``clk`` unless it is listed
with ``pclk`` or as asynchronous. A transfer on a valid/ready interface happens
at a rising edge where both valid and ready are 1. A source must hold valid and
its payload until the transfer, and must not wait for ready before raising
valid. A ready output may fall without a transfer.

Channel ``c`` (0 to 15) of the top is lane ``c % 2`` of partition ``c / 2``.
Vector ports carry channel ``c`` at the bits of index ``c`` (``rd_data[32c+31:32c]``,
``rd_slot[3c+2:3c]``, ``rd_page[2c+1:2c]``).

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``rd_valid``
     - in
     - 16
     - read-return beat valid, one bit per channel
   * - ``rd_ready``
     - out
     - 16
     - read-return ready, registered
   * - ``rd_data``
     - in
     - 512
     - 32 read bits per channel, bit ``j`` of beat ``k`` is cell ``32k+j``
   * - ``rd_slot``
     - in
     - 48
     - slot tag, 3 bits per channel
   * - ``rd_page``
     - in
     - 32
     - page tag, 2 bits per channel: 0 lower, 1 middle, 2 upper, 3 reserved
   * - ``rd_ref``
     - in
     - 16
     - read-reference tag: 0 default, 1 offset
   * - ``rd_last``
     - in
     - 16
     - last beat of a codeword
   * - ``fill_tvalid``
     - in
     - 1
     - fill beat valid (AXI4-Stream)
   * - ``fill_tready``
     - out
     - 1
     - fill ready, registered
   * - ``fill_tdata``
     - in
     - 128
     - one written word, bit ``i`` of word ``w`` is cell ``128w+i``
   * - ``fill_tdest``
     - in
     - 3
     - destination partition
   * - ``fill_tuser``
     - in
     - 3
     - destination slot
   * - ``fill_tlast``
     - in
     - 1
     - last beat of a fill packet
   * - ``rec_tvalid``
     - out
     - 1
     - result record valid (AXI4-Stream)
   * - ``rec_tready``
     - in
     - 1
     - result record ready
   * - ``rec_tdata``
     - out
     - 128
     - one record, layout below
   * - ``rec_tlast``
     - out
     - 1
     - 1 on every record
   * - ``act_valid``
     - out
     - 1
     - action to the command scheduler
   * - ``act_ready``
     - in
     - 1
     - action taken
   * - ``act_data``
     - out
     - 8
     - ``{verdict[1:0], partition[2:0], slot[2:0]}``
   * - ``rel_valid``
     - out
     - 1
     - slot release to the write buffer
   * - ``rel_ready``
     - in
     - 1
     - release taken
   * - ``rel_data``
     - out
     - 8
     - ``{verdict[1:0], partition[2:0], slot[2:0]}``
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 controls (``pclk``)
   * - ``apb_paddr``
     - in
     - 12
     - byte address (``pclk``); bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data (``pclk``)
   * - ``apb_prdata``
     - out
     - 32
     - read data (``pclk``)
   * - ``apb_pready``
     - out
     - 1
     - access complete (``pclk``)
   * - ``apb_pslverr``
     - out
     - 1
     - access failed (``pclk``)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode: clock gates open
   * - ``scan_in``
     - in
     - 36
     - chains 3:0 are the top's own, chain ``4+4p+i`` is chain ``i`` of partition ``p``
   * - ``scan_out``
     - out
     - 36
     - as ``scan_in``; 0 until the chains are stitched

Partition pins
--------------

``pvc_part`` has no parameter that differs between copies. Its pins keep the
top's prefixes. The top inserts the partition index into everything that leaves
a partition.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - pin
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock; reset, active low, treated as asynchronous
   * - ``rd_valid``, ``rd_ready``, ``rd_last``, ``rd_ref``
     - in, out, in, in
     - 2 each
     - the two channels, lane ``l`` at bit ``l``, as at the top
   * - ``rd_data``
     - in
     - 64
     - lane ``l`` at ``[32l+31:32l]``
   * - ``rd_slot``
     - in
     - 6
     - lane ``l`` at ``[3l+2:3l]``
   * - ``rd_page``
     - in
     - 4
     - lane ``l`` at ``[2l+1:2l]``
   * - ``fill_valid``
     - in
     - 1
     - fill beat for this partition
   * - ``fill_data``
     - in
     - 128
     - written word
   * - ``fill_slot``
     - in
     - 3
     - slot, taken from a packet's first beat
   * - ``fill_last``
     - in
     - 1
     - last beat of the packet
   * - ``fill_credit``
     - out
     - 1
     - one pulse for each fill beat whose buffer entry is free again
   * - ``rec_valid``, ``rec_ready``
     - out, in
     - 1 each
     - record handshake
   * - ``rec_data``
     - out
     - 128
     - record with the partition field (bits 2:0) at 0
   * - ``rel_valid``, ``rel_ready``
     - out, in
     - 1 each
     - slot completion handshake
   * - ``rel_data``
     - out
     - 5
     - ``{verdict[1:0], slot[2:0]}``
   * - ``cfg_valid``
     - in
     - 1
     - configuration write, one cycle
   * - ``cfg_addr``
     - in
     - 5
     - 0 to 15: threshold word ``{ref, state}``; 16: check mask
   * - ``cfg_data``
     - in
     - 20
     - threshold word ``{relocate[9:0], reprogram[9:0]}``, or the mask in bits 15:0
   * - ``evt_fill_error``
     - out
     - 1
     - one pulse for each fill packet that starts in a slot that is not FREE
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - four chains; ``scan_out`` is 0 until the chains are stitched

The partition accepts at most ``FILL_CREDITS`` (16) fill beats beyond those it
has returned credits for. The top starts each partition's count at 16 after
reset and sends a beat to a partition only while its count is above zero.

Slots, pages and cells
----------------------

A partition has eight slots. A slot holds three pages of 1 KB (lower, middle,
upper), 64 words of 128 bits each. Cell ``n`` (0 to 8191) of a page is bit
``n % 128`` of word ``n / 128``; in a read codeword it is bit ``n % 32`` of beat
``n / 32``.

The written Vt state of a cell follows from its three written bits ``L``, ``M``
and ``U`` (lower, middle and upper page). Adjacent states differ in one bit.

.. list-table::
   :header-rows: 1

   * - state
     - ER (0)
     - A (1)
     - B (2)
     - C (3)
     - D (4)
     - E (5)
     - F (6)
     - G (7)
   * - ``L M U``
     - 1 1 1
     - 0 1 1
     - 0 0 1
     - 0 0 0
     - 0 1 0
     - 1 1 0
     - 1 0 0
     - 1 0 1

Fill packets
------------

A fill packet writes one slot: 192 beats, words 0 to 63 of the lower page, then
of the middle page, then of the upper page, with ``fill_tlast`` on beat 191.
``fill_tdest`` and ``fill_tuser`` must stay constant within a packet. Beats are
routed by their own ``fill_tdest``, and a partition takes the slot from the
packet's first beat. Packets for different partitions may follow each other
with no gap, and the stream keeps one beat per cycle while the destination
partitions have credits.

A packet of the wrong length still ends at its ``fill_tlast``. A short packet
leaves the slot's remaining words with their old contents. Beats after beat 191
are dropped, and their credits are returned. In both cases the slot's fill-error
flag is set.

Read codewords
--------------

A codeword is the beats of one channel from a first beat to the next beat with
``rd_last``. Its slot, page and reference are taken from its first beat; the
tags of later beats are ignored. Codewords arrive in any order across slots and
channels. A codeword should have 256 beats. One of any other length, or with
page tag 3, is malformed: it gets a record with the length-error flag, and it
does not count toward its slot. Beats after beat 255 are neither compared nor
counted. A codeword with page tag 3 is compared against the upper page. It
belongs to no pair and never gets repeated read.

Compare and counts
------------------

For every cell of a codeword, the flip bit is the read bit XOR the written bit
of the page that was read. Each flip is counted against the cell's written
state, and by direction: written 1 and read 0, or written 0 and read 1.

A state's count saturates at 1023. A count whose true value would exceed 1023
holds 1023 and is called saturated, and the record's count-saturated flag is
set. The direction counts have 14 bits and cannot overflow.

Verdict rule
------------

Each of the two read references has, for each state, a reprogram threshold and
a relocate threshold (10 bits each), and a check-mask bit. A checked state
exceeds a threshold ``T`` when its count is strictly greater than ``T``, or when
the count is saturated. A codeword's verdict is:

* relocate (2), if any state, checked or not, has a saturated count, or if any
  checked state exceeds its relocate threshold;
* otherwise reprogram (1), if any checked state exceeds its reprogram threshold;
* otherwise pass (0).

So a threshold of 0 is exceeded by one flip, and a threshold of 1023 only by a
saturated count. A state with its mask bit at 0 is counted and reported, and
sets the verdict only when its count is saturated. A saturated count means that
more than 1,023 of the codeword's 8,192 bits flipped in one written state. The
data read back is then not the data that was programmed (a wrong wordline or a
failed program), no correction recovers it, and no mask may hide it. A count of
exactly 1023 is not saturated. The verdict is formed from the threshold copy
that the partition holds when the codeword's counts are final. A configuration
write that meets a codeword in flight may or may not apply to it.

This is the rule of release 1.3 and later. Releases 1.0 to 1.2 have the rule
without the saturated count in an unchecked state: there a state with its mask
bit at 0 never sets the verdict, so a codeword whose only saturated count lies
in a masked state can pass.

Slot states and completion
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - state
     - meaning and exit
   * - FREE
     - After reset and after completion (see VERIFYING). A fill packet that
       starts here moves the slot to FILLING and clears its completion mask,
       worst verdict and fill-error flag.
   * - FILLING
     - Written by the current packet. The slot is READY once the packet's last
       beat has been accepted and every beat of the packet is written into its
       macro; the fill-error flag is set if the packet's length was not 192.
       A beat waits in the partition's fill sink behind the beats queued
       before it, which wait while the lanes hold their macros, so the slot
       is READY within 16 cycles of the last beat at ``fill_*`` only while the
       sink holds no earlier beats, and within 49 cycles of it otherwise
       (Specification, section "Throughput"). A packet that starts while the
       slot is FILLING keeps it FILLING until that packet is written too.
   * - READY
     - All six (page, reference) pairs still to be read. The first valid
       codeword moves the slot to VERIFYING.
   * - VERIFYING
     - At least one pair done. When all six are done, the slot's entry is
       queued. The slot is FREE from the cycle after the top takes that entry,
       which may be at any time up to its release at ``rel_*``, so until then
       a codeword of the completed slot gets repeated read or slot not ready,
       except that one with page tag 3 may get neither.

A codeword is valid, and sets its pair's completion bit, only when all of these
hold:

* it has 256 beats and a page tag of 0, 1 or 2;
* its slot was READY or VERIFYING when the first beat was accepted and when the
  record is formed, and no fill packet started the slot anew (entry to
  FILLING) in between, however long the codeword takes;
* its pair's completion bit was not yet set.

A valid codeword also raises the slot's worst verdict to its own. Every other
codeword is reported and changes nothing in the slot. Firmware must read again
any codeword whose record has the length-error or slot-not-ready flag.

When the sixth pair is done, the slot verdict is the worst verdict of its six
codewords, or relocate if the slot's fill-error flag is set at that time, since
its retained data is then not known to match the programmed data.

A fill packet that starts in a slot that is FILLING, READY or VERIFYING is
written into the slot. The partition pulses ``evt_fill_error`` once for that
packet and sets the slot's fill-error flag, and the slot keeps its state and
completion mask.

Record layout
-------------

One 128-bit record for every codeword, with ``rec_tlast`` at 1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 2:0
     - partition
   * - 3
     - lane (channel = 2 x partition + lane)
   * - 6:4
     - slot
   * - 8:7
     - page tag
   * - 9
     - read reference
   * - 11:10
     - codeword verdict: 0 pass, 1 reprogram, 2 relocate
   * - 12
     - length error (wrong length or page tag 3)
   * - 13
     - slot not ready (see slot states)
   * - 14
     - repeated read (the pair was already done in this use of the slot)
   * - 15
     - count saturated
   * - 16
     - fill error (the slot's flag when the record is formed)
   * - 96:17
     - flip count of state ``s`` at ``[17+10s+9:17+10s]``, saturating at 1023
   * - 110:97
     - flips written 1 read 0
   * - 124:111
     - flips written 0 read 1
   * - 127:125
     - 0

The verdict of every codeword, malformed or not, is formed from its counts. The
repeated-read flag is set for any codeword, malformed or not, whose slot was in
the same use throughout and whose pair was already done, so it never appears
together with slot not ready. A codeword of a slot that was never filled is
compared against whatever the macros hold. The fill-error flag of a slot is
cleared only when a fill packet starts in it while it is FREE.

Actions and releases
--------------------

A partition queues one entry for each completed slot, in completion order, and
presents it on ``rel_*``. The top merges the partitions' entries round robin
into one queue of 16 entries and serves its head entry as follows:

* pass: ``rel_valid`` with ``rel_data``;
* reprogram or relocate: ``act_valid`` with ``act_data``, and from the cycle
  after the action transfer, ``rel_valid`` with the same data.

``act_valid`` and ``rel_valid`` are never 1 together, and a release never
precedes the action of its slot. The next entry starts in the cycle after the
release transfer. Entries of one partition leave in its completion order;
the order between partitions is free. A partition never has more than eight
entries outstanding.

Records
-------

Records of one channel leave in the order of its codewords. Records of
different channels, and of the two lanes of one partition, may leave in any
order. Without contention, a record is valid at ``rec_*`` at most 16 cycles
after the transfer of its codeword's last beat at ``rd_*``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - meeting
     - outcome
   * - two lanes and fill on one macro in one cycle
     - Lanes come first and take turns; fill waits. No request is lost.
   * - a read and a fill on one slot
     - A codeword of a slot that is FILLING gets slot not ready. A fill into a
       FILLING, READY or VERIFYING slot is written at once; a codeword in
       flight on that slot may see old or new words (free), and every later
       record of that use carries fill error.
   * - a codeword's first beat in the 16 cycles after its slot's last fill
       beat, or at or before the edge at which the last beat of that fill is
       written into its macro, or after its slot's completion and before its
       release at ``rel_*``
     - The slot may be seen in either state, and the outcome follows that
       state. A first beat after that edge and more than 16 cycles after the
       last fill beat sees the slot READY.
   * - a repeated read of one pair
     - The first valid codeword sets the pair; later ones get repeated read.
       Two lanes reading one pair at once: the lane whose record is formed first
       sets the pair, and lane 0 wins when both results are ready in one cycle.
   * - results of both lanes ready in one cycle
     - Lane 0's record is formed first and leaves first.
   * - codewords of both lanes ending in one cycle
     - Either record may be first, as the macros' turns fall.
   * - entries of several partitions
     - Round robin at the top; order free.
   * - configuration write and a codeword in flight
     - Free, as in the verdict rule.

Configuration and status registers
----------------------------------

The registers are in the ``clk`` domain and reached over APB. Addresses are
byte addresses; bits 1:0 are ignored. An access to an address not in this table
ends with ``apb_pslverr`` at 1 and read data 0, and changes nothing. Writes to
``ID`` are ignored without an error.

.. list-table::
   :header-rows: 1
   :widths: 15 18 8 14 45

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x50564300
     - block identifier
   * - 0x010
     - ``CHECK_MASK``
     - RW
     - 0x0000FFFF
     - bit ``s``: state ``s`` checked at reference 0; bit ``8+s``: at reference 1
   * - 0x020
     - ``REC_COUNT``
     - RO, write clears
     - 0
     - records sent at ``rec_*``, wrapping
   * - 0x024
     - ``ACT_COUNT``
     - RO, write clears
     - 0
     - actions sent at ``act_*``, wrapping
   * - 0x028
     - ``REL_COUNT``
     - RO, write clears
     - 0
     - releases sent at ``rel_*``, wrapping
   * - 0x040 + 4p
     - ``FILL_ERR_COUNT[p]``
     - RO, write clears
     - 0
     - bits 15:0: fill packets into a slot that is not FREE in partition ``p``,
       saturating at 65535
   * - 0x100 + 0x20r + 4s
     - ``THRESH[r][s]``
     - RW
     - 0x01000040
     - bits 9:0: reprogram threshold; bits 25:16: relocate threshold; for
       reference ``r`` and state ``s``

Bits outside the fields read as 0, and writes to them are ignored. A write of
any data clears a register marked "RO, write clears".

A write of ``THRESH`` or ``CHECK_MASK`` is copied to every partition over the
configuration bus (``cfg_addr`` ``{r, s}`` or 16) within eight cycles of the
write in the register file. After a core reset, the register file and every
partition's copy hold the reset values.

APB behaviour
-------------

An access takes the APB setup and access phases, and ``apb_pready`` rises once
the ``clk`` domain has served it. The slave samples the setup phase at the
``pclk`` edge that ends it and takes the access at the next edge. The request
and its acknowledge each pass a two-stage synchronizer, and the ``clk`` side
acknowledges a request within five ``clk`` cycles (4.2 ns), inside one ``pclk``
period, so ``apb_pready`` is 1 in the sixth ``pclk`` cycle of the access,
counting the setup phase as the first, except right after a ``presetn`` release
(below). This holds for an access to an address not in the register table as
well. ``apb_prdata`` is valid in the cycle with ``apb_pready`` for a read.

When the slave sees the core in reset at the edge at which it takes an access,
the access ends with ``apb_pslverr`` at 1 and read data 0, and ``apb_pready``
is 1 in its third cycle. An access during which a core reset starts is either
served or ends with that error, within the same six cycles. An access that
meets a core reset is never performed after it, so after the reset every
register holds its reset value until the next access. An access is never
served twice.

Counting the first ``pclk`` edge at which ``presetn`` is high as edge 1, the
slave leaves its own reset at edge 2 after every ``presetn`` release. An access
presented at edge 1 is sampled at edge 3 and taken at edge 4, a cycle later
than otherwise, so it ends a cycle later: ``apb_pready`` is 1 in its seventh
cycle, or in its fourth when it ends with an error. When both resets overlap
and ``presetn`` rises first, such an access ends with an error only if the
slave still sees the core in reset at edge 4.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 40 ``clk`` cycles, with ``clk`` and ``pclk`` running
     - Every ``clk``-domain register returns to its reset value: slots FREE,
       queues and buffers empty, fill credits at 16, registers and threshold
       copies at their reset values. Every ready output is 0 from the internal
       reset's assertion until after its release. A transfer accepted before
       the internal reset is asserted is dropped. APB accesses during it end
       with an error.
   * - ``presetn``
     - 4 ``pclk`` cycles, with ``pclk`` running
     - The APB slave returns to idle, and ``apb_pready`` is 0 from edge 3 on,
       counting the first ``pclk`` edge at which ``presetn`` is low as edge 1.
       An access in progress is dropped; a write in it may or may not take
       effect. The ``clk`` domain, its registers and all traffic go on
       unchanged.

Both resets are taken in through two ordinary register stages on the ungated
clock of their own domain, so they are asserted and released at clock edges.
The internal core reset of a partition is asserted four ``clk`` cycles after
``rst_n`` falls at the top and released four cycles after it rises; the top's
own logic is two cycles behind ``rst_n``. ``rd_ready`` follows the internal
reset of its partition, and every other ready output follows the top's.
Counting the first rising edge of ``clk`` at which ``rst_n`` is low as edge 1,
``fill_tready`` is 0 from edge 3 on and ``rd_ready`` from edge 5 on.
``rec_tvalid``, ``act_valid`` and ``rel_valid`` are 0 from edge 4 on, so a
transfer on them at edge 3 is the last before the reset. Counting the first
edge at which ``rst_n`` is high again as edge 1, ``fill_tready`` is 1 again at
edge 3 and ``rd_ready`` at edge 6. The top's fill tree and configuration bus
take more than two cycles from the ports to the partitions, so nothing reaches
a partition before its own release. A transfer may be presented in the first
cycle after a reset; it is accepted as soon as the ready output is 1.
``presetn`` is taken to reset the APB master as well, so no access phase is
in progress when it is released.

Test mode
---------

In shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at 10 ns,
the clock gates are open and SRAM enables are held at 0. The reset
synchronizers are scan flops with no bypass, so in capture the internal resets
come from the chains.
