Specification
=============

Jeannette-PVC checks the wordlines that a 16-channel SSD controller has just
programmed. For each verify slot it compares six read-back codewords with the
write data that it retained, counts bit flips by written Vt state, and gives
each codeword and each slot a verdict of pass, reprogram or relocate. The block
is built in ASAP7 for a 1.2 GHz core clock as one partition, ``pvc_part``,
placed eight times as ``u_part0`` to ``u_part7``, and a top level,
``pvc_top``, that holds the shared logic. Ports, registers and the rules seen
at them are defined in Interface.

Function
--------

Partition ``p`` serves channels ``2p`` (lane 0) and ``2p+1`` (lane 1) and has
eight verify slots. After a wordline is programmed, the write buffer sends its
three pages (lower, middle and upper, 1 KB each) as one fill packet into a free
slot, and firmware reads back one codeword of each page twice, at the default
read reference and at the offset reference. The six codewords of a slot return
whole on either channel of the partition, in any order and mixed with codewords
of other slots.

The lane that receives a codeword compares it beat by beat with the retained
words. For every cell it forms the written Vt state from the three written
bits, XORs the read bit with the written bit of the page that was read, and
counts the flips per state and per direction. At the last beat the counts are
checked against the thresholds of the codeword's read reference, which gives
the codeword verdict. Every codeword produces one record on ``rec_*``.

A slot is complete when all six (page, reference) pairs have been read by valid
codewords. Its verdict is then the worst of the six, and the partition queues a
completion entry for it. The top merges the entries of all partitions into one
queue and turns each into an action for the command scheduler followed by a
release to the write buffer, or into a release alone when the verdict is pass.
The slot takes the next wordline only after its release.

The Vt state map, the verdict rule, the slot states and completion rule, the
record layout and the order of entries are defined in Interface, sections
"Slots, pages and cells" to "Records".

Units
-----

.. list-table:: Partition ``pvc_part``
   :header-rows: 1
   :widths: 20 10 70

   * - unit
     - instances
     - content
   * - ``pvc_lane``
     - 2
     - ungated input register of the lane's ``rd_*`` pins, read-return buffer
       of ``RB_DEPTH`` beats, word fetch with one codeword of look-ahead,
       current and next holding registers per bank, codeword tracking,
       accumulators
   * - ``pvc_compare``
     - 1 per lane
     - beat select, XOR, state classification, population counts per state
       and per direction
   * - ``pvc_bank``
     - 3
     - two macros of one page type (bank 0 lower, 1 middle, 2 upper) and an
       arbiter per macro
   * - ``pvc_fill_sink``
     - 1
     - ungated fill input register, fill buffer of 16 beats in per-macro
       queues, credit return, fill events to the slot table
   * - ``pvc_verdict``
     - 1
     - threshold and check-mask copy written over ``cfg_*`` from an ungated
       input register, codeword verdict
   * - ``pvc_slot_table``
     - 1
     - slot states, completion masks, worst verdicts, fill-error flags,
       queue of completion entries on ``rel_*``, slot restarts to the lanes
   * - ``pvc_rec_out``
     - 1
     - record formation and record buffer

.. list-table:: Top ``pvc_top``
   :header-rows: 1
   :widths: 20 80

   * - unit
     - content
   * - ``pvc_fill_dist``
     - skid buffer at the fill port, registered tree along the north strip to
       the eight partitions, credit counter per partition, registered
       ``fill_tready``
   * - ``pvc_rec_merge``
     - registered tree of round-robin 2:1 nodes (``pvc_merge_node``) with skid
       buffers, root at the strip centre driving ``rec_*``, partition index
       inserted into each record
   * - ``pvc_act_queue``
     - round-robin merge of the partitions' completion entries into one queue
       of 16, served as action then release
   * - ``pvc_apb``
     - APB3 slave in the ``pclk`` domain and a four-phase request and
       acknowledge bridge into the ``clk`` domain
   * - ``pvc_regs``
     - register file in the ``clk`` domain, configuration bus to the
       partitions, status counters

Both levels use the same wrappers: ``pvc_sram_256x128`` around the macro
``fakeram_256x128``, ``pvc_clk_gate`` around ``ICGx2_ASAP7_75t_R``,
``pvc_sync`` (two-stage synchronizer) and ``pvc_rst_sync``. The partition has
no parameter that differs between copies, so one hardened view serves all
eight, and the top inserts the partition index into everything that leaves a
partition.

Pipeline and latency
--------------------

The record latency is counted from the clock edge at which the last beat of a
codeword is transferred at the top's ``rd_*`` port to the edge at which its
record is first valid at ``rec_*``, with no contention. The ``rd_*`` ports reach
the partition pins through port buffers only, so the partition's share starts
at the same edge. An idle lane waits for the first words of a codeword before
its compare can start, and the compare trails the input by that wait until the
last beat, so the wait is counted in the partition's budget.

Cycles count from the edge at which the last beat is transferred. The input
register takes the beat at that edge, and the record buffer's head entry drives
the partition's ``rec_*`` pins, so neither adds a cycle.

.. list-table:: Record latency budget
   :header-rows: 1
   :widths: 40 35 25

   * - stage
     - unit
     - cycles
   * - input register
     - ``pvc_lane``
     - 0
   * - buffer write
     - ``pvc_lane``
     - 1
   * - fetch wait of an idle lane (request register, macro read, holding register)
     - ``pvc_lane``, ``pvc_bank``
     - 2
   * - select, XOR and classification; population counts
     - ``pvc_compare``
     - 2
   * - accumulate
     - ``pvc_lane``
     - 1
   * - verdict
     - ``pvc_verdict``
     - 1
   * - slot table and record formation into the record buffer
     - ``pvc_slot_table``, ``pvc_rec_out``
     - 1
   * - partition, pin to pin (uncontended lane)
     -
     - 8
   * - partition, both lanes ending in one cycle on one bank pair
     -
     - 11 at most
   * - top, register of each partition's record valid (section "Strip gates")
     - ``pvc_top``
     - 1
   * - top, merge tree to ``rec_*``
     - ``pvc_rec_merge``
     - 3
   * - edge at which ``rec_tvalid`` is first sampled high
     -
     - 1
   * - spare
     -
     - 0
   * - total
     -
     - 16 at most

Every macro takes turns between the lanes on its own (section "Memories"), so
when both lanes of a partition end in the same cycle either lane, or both, can
wait a cycle. A codeword of five beats or more uses both macros of each bank,
and where the two macros' turns point at different lanes, each lane waits for
one of them. A request that waits is granted in the next cycle, since the turn
then passes to it, and a lane that has waited trails its input by a cycle more,
so a later wait finds its word needed a cycle later and adds nothing: each
lane's result is at most one cycle late. The later record follows the earlier
by up to two cycles, since a partition hands over at most one record every two
cycles, so the partition takes up to 11 cycles, and the records of gapless
codewords come 13 to 16 cycles after their last beats. An uncontended codeword
takes 13 cycles. The latency run of the testbench measures the whole path and
requires exactly 13 cycles for each of its 17 uncontended codewords, so a
grant, chip enable or address issued a cycle after the request fails it.

Throughput
----------

A slot is read as six codewords of 256 beats. A lane takes one beat per cycle,
so the six reads of a slot take 1,536 cycles on one lane, and the lanes keep
that rate while fill runs at one beat per cycle into the same partition. The
memory plan allows this in any combination of slots and banks:

* A beat covers 32 cells and a word 128, so a lane needs one word from each
  bank every four beats. Consecutive words lie in alternate macros, so one lane
  uses each macro in one cycle of eight, and the two lanes in one of four.
* Fill writes one word per cycle into the bank of the page that it is filling,
  alternating between the two macros, and uses each of them in one cycle of
  two.
* A macro of the bank being filled is therefore busy in at most three cycles of
  four, and a macro of another bank in at most one of four.

Lanes have priority at a macro, and fill waits in the fill sink. The sink keeps
one queue per macro, and the queues share 16 entries, which match the top's 16
credits per partition. Either queue can hold all 16 entries, so each is 16
deep. The head entry of a queue moves into the macro's write request whenever
the request register is empty or its write is granted, and the write is
granted in the first cycle in which no lane asks for the macro. An entry
returns its credit when it moves into the write request.

.. list-table:: Credit loop of one partition, from an entry that moves into its write request in cycle T
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycle
   * - credit counted in the sink's register of owed credits
     - T + 1
   * - ``fill_credit`` pulse at the partition pin
     - T + 2
   * - credit in the top's ungated and gated credit registers
     - T + 3, T + 4
   * - the top sends the next beat for the partition, which the credit allows in the same cycle
     - T + 4
   * - beat in the quarter-point node, the pair node and the sink's input register
     - T + 5 to T + 7
   * - beat in its queue
     - T + 8

An entry that leaves a queue is therefore replaced at the earliest seven
cycles later, and 16 credits cover that loop, so credits do not hold fill back
at one beat per cycle. The top holds up to three beats besides the credits.
While a partition has no credit left and the fill port keeps offering its
beats, the fill port takes beat n + 19 of that partition exactly five cycles
after beat n moves into its write request, and the next entry of the queue
moves up in the cycle in which the write of beat n is granted. The testbench
finds the write of a backed-up beat in this way.

A queue backs up only while the lanes hold its macro more often than fill
leaves it free. A lane asks for a macro once per word of four beats, or once
per codeword for codewords of up to four beats, and a partition hands over at
most one record every two cycles, so the lanes hold a macro in about one
cycle of three over a long stretch. A packet writes its words into alternate
macros, and only packets of one beat, which write word 0 alone, load the
macro 0 queue faster than that. With such packets the queue grows until the
top has no credit left for the partition.

The depth that the macro 0 queue can reach follows from the credit loop.
Every entry that moved into a write request in the last seven cycles is still
a credit or a beat on its way back, and an entry moves up in every cycle in
which no lane holds the macro. A queue therefore holds at most 16 less the
cycles of the last seven in which the lanes left its macro free. The lanes
hold a macro in a cycle in which one of them is granted it, and one lane is
granted macro 0 in at most three cycles of any seven:

* A lane asks again at the earliest two cycles after its previous grant, and
  holds at most two words that its compare has not yet used.
* Four grants of macro 0 in seven cycles would fall in cycles t, t + 2, t + 4
  and t + 6 and be the last words of four codewords, since the next word of a
  codeword lies in macro 1. The compare ends a lane's codewords at least four
  cycles apart, because each end waits until the record has taken the
  previous result, so the second of these words is used in cycle t + 6 at the
  earliest and the fourth cannot be asked for in cycle t + 5.

With two lanes the macro 0 queue therefore holds at most 15 entries. The
figure is reached when both lanes start one-beat codewords in the same cycle,
from idle, while the sink is backed up: the queue then stands at 9, since one
credit or beat is in each of the seven cycles of the loop, and the lanes hold
the macro in six of the next seven cycles. The ``backlog`` run does this and
reaches 15 entries (12 in its steady backlog). The figure of 15 is derived
and measured, but it is not proved.

The macro 1 queue holds at most one entry, because the lanes never keep fill
out of macro 1 long enough for a second entry to queue behind the first:

* The macro 1 queue takes the odd words of a packet. The beat after an odd
  word is the next even word or the first beat of the next packet, so entries
  arrive at least two cycles apart.
* An entry that arrives in cycle t can have a second queued behind it only
  if the write to macro 1 is refused in cycles t + 1 and t + 2, and also in
  cycle t or t - 1, since otherwise the write request is empty in cycle t + 1
  and the entry moves up. A write is refused only in a cycle in which a lane
  asks for its macro, so a second entry needs the lanes to ask for macro 1
  in three cycles of four.
* A lane loads a word only when all three banks have granted its previous
  one, and never loads two words of macro 1 in a row. After its last grant
  for a word of macro 1, a word of macro 0 must be loaded, asked for and
  granted first, so the lane does not ask for macro 1 in the next three
  cycles.
* Where both lanes ask for one macro, the bank grants one and then the
  other, and the lane that was granted does not ask again in the next cycle.
  A lane therefore asks for macro 1 in at most two consecutive cycles, and in
  two only when the other lane's request starts in the same cycle.

Each lane makes at most one request for macro 1 in any four cycles, so the
two lanes together ask for macro 1, in any bank, in at most two cycles of any
four. The ``workload`` and ``backlog`` runs reach the one entry.

``make prove-fill-depth`` proves the macro 1 bound in two tasks of SymbiYosys.
The ``lane`` task proves three fetch rules by k-induction on one lane, with
every input free and the lane behind a clock gate whose enable is free: the
lane loads no word while a bank request is pending, it is busy in every cycle
in which it loads or asks, so that its clock gate passes the edges that clear
a granted request, and it loads a word of macro 1 only after a word of
macro 0. The ``part`` task proves by PDR on the whole partition that the
macro 1 queue never holds more than one entry after the first reset. In that
task every input of the partition and the macros' read data are free, and
each lane's decision to load and the word that it loads are cut free and
held only to the three rules. The design's own clock gates and the rest of
both lanes stay in place. ``make prove-fill-depth-bad`` must give a
counterexample for a lane whose new word overtakes its fetch queue, for a
bank that holds fill back while a lane asks for either macro, and for a limit
of 0 entries. Run fill-depth-1 records both targets.

``make check-fill-depth`` binds a checker into every fill sink and asserts
15 entries for macro 0 and 1 for macro 1, and that no beat is pushed into a
full queue or allocated without a free entry, in all twelve testbench runs.
No legal traffic fills a queue, and the sink never drops a beat.

A backed-up queue delays the slot's move to READY, which waits for the last
write of its packet. When a beat is transferred at the fill port, at most 19
beats of its partition for the same macro are ahead of it and not yet written:
16 that hold credits, two in the top's queue and one in the write request. The
sink writes one of them in each cycle in which no lane asks for the macro. A
lane's compare finishes a word of one macro at most once every four cycles,
and the lane holds at most two words that it has not used, so in any 48 cycles
the two lanes hold a macro in at most 28 and leave it free in 20. Every beat is
therefore written within 48 cycles of its transfer, and the slot is READY at
most 49 cycles after the last beat of its packet. Beats of other partitions
ahead of it in the top's queue wait at most 15 cycles each for a credit of
their own, and each takes the place of one of the 19, so the figure holds with
them. It is derived and not proved, and the longest seen is 26 cycles.

The read-return buffer of each lane (``RB_DEPTH`` beats) absorbs the cycles in
which the compare waits for its words. ``rd_ready`` is registered and falls
only while the buffer has fewer free entries than the beats that may already
be in flight. The depth was set to 24 after the first synthesis (see Size).
Bank stalls of up to 5% of the cycles would have been accepted only at a depth
of 8, so at 24 a lane must keep one beat per cycle.

Fill at one beat per cycle brings the block one slot every 192 cycles, which
is eight slots per 1,536 cycles, while sixteen busy lanes use sixteen slots in
that time. Full load is therefore a window that the workload run opens after
preloading slots. It lasts at least two slot times (3,072 cycles) with every
lane at one beat per cycle and fill at one beat per cycle into free slots, and
the power figures are taken over it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - macro
     - ``fakeram_256x128``, single port, 256 words of 128 bits, 16.72 um by
       84 um
   * - macros per partition
     - 6, two per bank
   * - macro holding page word ``w``
     - ``w[0]``
   * - address
     - ``{slot[2:0], w[5:1]}``
   * - requesters per macro
     - lane 0 read, lane 1 read, fill write

A page type needs 8 slots of 64 words, which is 512 words in two macros of
256. Each macro has an arbiter in the channel of its pair. Requests are
registered and held until granted. The arbiter serves the lanes first,
alternating between them when both ask, and fill when neither lane asks.
Grant, chip enable, write enable and address are driven from the registered
requests in the cycle of the request, so a grant costs no cycle.
Read data is valid in the cycle after the grant and goes to both lanes, and
each lane takes the word that it asked for into its current or next holding
register for that bank. The path from the request registers through the
arbiter to the macro pins, and the read data into both lanes, are the critical
paths of the partition.

Chip enables are held low while ``scan_en`` is 1.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - clock
     - ``func``
     - ``shift``
     - relation
   * - ``clk``
     - 833.333 ps
     - 10 ns
     - asynchronous to ``pclk``
   * - ``pclk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``, top only

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 25 ps of setup uncertainty, 8 ps of hold uncertainty and 5% OCV on
cells and nets. The macros have a typical view only and take a 10% derate, so
figures that depend on them are estimates. The only crossings are the APB
bridge and the reset-status synchronizers. Each crossing path and each
asynchronous input has a ``set_max_delay`` of at most one ``clk`` period and no
hold check.

Clock gating
~~~~~~~~~~~~

The partition has three levels of gates. A root gate near the ``clk`` pin
drives all of its logic except an ungated branch. A gate for each lane sits
below the root, and register-group gates, inferred by synthesis from register
enables, sit below those. The top gates its strip by stretch, as given under
Strip gates below, with register-group gates below each. At each level at
least 92% of the flops must sit behind a gate.

The ungated branch holds the input registers of the partition interfaces
(``rd_*``, ``fill_*``, ``cfg_*``), the registers of the ready outputs and the
reset synchronizer. It is balanced to the same arrival as the gated leaves. A
port cannot enable the root gate directly, because the port budget leaves no
time for the enable to reach a gate near the root before the edge. The root and
lane gates open instead from the registered valids of the input registers and
from pending work, which costs no cycle because a beat spends its first cycle
in the input register. The enable path still starts at a leaf and ends at a
gate near the root, so it loses most of the tree's insertion delay from its
cycle. It is checked at SS as a clock-gating check.

The synchronized reset opens all gates, and so does ``test_mode`` through the
test pin of each gate. Synthesis ties the test pins of the gates that it
infers low, so the floorplan step connects them to ``test_mode``.

In the partition, synthesis inferred 707 gates beside the three that the RTL
instantiates, and 9,118 of the 9,170 flops (99.4%) sit behind a gate
(pvc_part-synth-1). The placed partition keeps the same share
(pvc_part-place-1).

Synthesis splits the registers of one enable over gates of about a dozen
registers each, so 839 gates served 261 enables, and the part of the tree that
runs every cycle had to reach every one of them. Before the tree is built, the
partition's gates that share the clock net, the enable net and the source of
the test enable are merged into one, placed at the centre of its registers,
and the tree builder buffers below it. This leaves 253 gates and halves the
partition's clock power (pvc_part-clock-2). The merged gate is logically the
same gate, so no register changes its gating. The top keeps its 388 gates,
because its groups span the strip and merged gates put the top's registers
47 ps later.

Strip gates
^^^^^^^^^^^

A gate at the root of a tree that spans the strip is clocked early, about
193 ps after the ``clk`` port, while the registers that must open it are
clocked near 595 ps and lie up to 700 um away. Such an enable missed by
77.7 ps (pvc_top-signoff-2). The strip is therefore gated by stretch, and
each gate opens only from registers of its own stretch or of the stage just
upstream of it, so that no enable crosses more than a quarter of the block.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - gate
     - clocks
     - opens while
   * - ``u_core_gate``
     - fill queue and credits, record root, action queue, register file, the
       ``clk`` side of the APB bridge
     - the fill port register, queue or credit stages hold anything, the
       record root or a quarter-point record node holds a record, the action
       queue or a quarter-point queue node holds an entry, a register event or
       configuration write is under way, the bridge is busy, or a partition's
       fill-error pulse has been registered
   * - ``g_half_gate[h]``
     - quarter-point nodes ``h`` of the fill, record, queue and configuration
       trees
     - one of these nodes or a pair node below it holds a beat, record or
       entry, the fill queue is not empty, or a configuration write leaves
       the centre
   * - ``g_pair_gate[k]``
     - pair nodes ``k`` of the four trees, between partitions ``2k`` and
       ``2k+1``
     - one of these nodes holds a beat, record or entry, the quarter-point
       fill or configuration node above it holds one, or partition ``2k`` or
       ``2k+1`` has a record or entry registered for hand-over
   * - ``u_apb_gate``
     - the ``pclk`` side of the APB bridge
     - an APB transfer or the bridge handshake is under way

Once the top's ports are quiet and no record, action or release is owed,
every strip gate is closed within 13 cycles. The longest chain of busy terms is
the credit return of the last fill beat, which reaches the top's credit counter
10 cycles after the beat and one cycle later for each further credit still
owed. ``u_apb_gate`` gives its last edge at most one ``pclk`` period after the
access ends. Each gate must be open for the first transfer through it after
such a window.

The synchronized reset opens every strip gate. The partitions' valids, credit
returns and fill-error pulses enter ungated registers of the top, and only
those registers open a gate, because a partition pin changes about 450 ps
after the top's gates are clocked. A record or an entry is handed over only
while the top's registered copy of its valid is set, and that copy clears on
the transfer, so a partition waits one cycle between two hand-overs.

Each gate is placed inside the region of the registers it clocks, so the tree
below it is short. The gates are clocked at 428 to 455 ps at SS and their
enables arrive 266 to 399 ps after the edge, which leaves 28 to 154 ps
(pvc_top-cts-3). The budget for an enable is the gate's clock arrival, one
period, less the uncertainty and the gate's setup, less the launch at about
650 ps: about 550 ps at SS for wire and logic.

Clock tree
~~~~~~~~~~

The tree of ``clk`` is built to match the channel controllers and the write
buffer, which see the same clock 595 ps after its root.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - target at SS
     - insertion
     - skew
   * - partition, from its ``clk`` pin to its registers
     - 350 ps at most
     - 80 ps at most
   * - top trunk, from the ``clk`` port to the partition pins
     - about 245 ps
     -
   * - hierarchy, from the ``clk`` port to every register
     - 595 ps
     - 100 ps at most
   * - SRAM clock pins, relative to the partition's registers
     - connected to the root-gated clock after the register tree
     -

.. list-table:: Measured at SS on the routed layouts
   :header-rows: 1
   :widths: 45 30 25

   * - level
     - insertion
     - skew
   * - partition, from its ``clk`` pin, each copy in the top (own-checks-11)
     - 256.0 to 265.5 ps
     - 25.3 ps
   * - partition ``clk`` pins in the top (own-checks-11)
     - 330.3 to 341.0 ps
     -
   * - top registers, from the ``clk`` port (own-checks-11)
     - 599.8 ps
     - 47.0 ps
   * - hierarchy, every register from the ``clk`` port (own-checks-11)
     - 596.5 ps
     - 46.9 ps

The hierarchy's mean arrival at SS is held to 595 ps within 8 ps either way,
and ``check-clock-tree`` fails outside that. Both levels' sign-off counts
every port budget from the block's own mean arrival, so an offset from the
neighbours is not seen there. At the chip, an early hierarchy takes the offset
from the setup of each input and the hold of each output, and a late one from
the hold of each input and the setup of each output. Every interface has
minimum delays of 0 and 8 ps of hold uncertainty on both sides, so each side's
outputs change at least 8 ps after its own mean arrival while the other side
assumes 0. An offset of up to 8 ps therefore keeps every hold check at the
chip within its budget, and takes at most 8 ps from the setup margin of each
port path (``make port-budgets``).

The trunk takes what the partitions leave of 595 ps, so a partition built
below 350 ps lengthens the trunk. The SRAM clock pins are connected to the
root-gated clock after the register tree is built. The macros need about
50 ps of hold at their inputs, and any offset given to their clock pins for
this is entered in the table above with its cost in setup on the read path.

The top's own registers must sit at the mean arrival of the whole hierarchy,
because the top's sign-off counts its port budgets from the mean of its own
registers while the chip and the flat hierarchy count them from the mean of
all 77,718. The eight partitions hold 94% of them, so that mean is in effect
theirs. The top's tree is therefore balanced against the
insertion of the partition that was built in the same run, never against a
figure of an earlier layout:

* The partition's views step measures the mean, least and greatest arrival at
  its registers from its ``clk`` pin on its routed and extracted layout, at
  pin slews of 0, 20, 40 and 80 ps, and writes them beside the timing views.
* After the top's tree is built, each partition's register arrival is taken
  as the arrival at its ``clk`` pin plus that insertion at the pin's slew.
  A partition that is early gets a buffer in front of its pin, and when the
  latest partition is late by more than half a buffer, every branch of the
  top's tree gets one where it leaves the partitions' trunk. The drivers are
  then sized to the nearest match. The target is the top's mean averaged over
  SS and FF, since the two trees do not scale alike between the corners.
* The ECO stage repeats the step on the extracted layout, because the
  placement's estimate of the tree left the top's registers 13 to 16 ps early
  once routed, and the next routing round carries the change.
* Branch buffers that would bring the top's registers past the 595 ps target
  less 5 ps are left out, since every partition then follows them. The latest
  partition stays late by up to a buffer's delay instead.
* When the balanced tree is short of 595 ps, buffers are added at the
  ``clk`` port, each of them kept only while it closes more of the shortfall
  than it overshoots the target (pvc_top-clock-5).
* The routed tree ends about 15 ps shorter than the placement's estimate, so
  the ECO stage pads the ``clk`` port again on the extraction, each pad of the
  size that brings the mean nearest 595 ps. A pad moves the mean by 15 ps or
  more, so the root buffer after the pads is then sized to the nearest match
  (pvc_top-clock-6).

The partition's leaves are built to 65 ps of slew at SS, which is about 43 ps
at TT against sign-off's limit of 60 ps there, with BUFx4, BUFx8 and BUFx12f in
the tree. Sharper leaves cost buffers in the part of the tree that runs every
cycle (pvc_part-clock-2).

Extraction in the flow runs in OpenROAD with the kit's via resistances, as
sign-off's does. The layout tool's own extraction gave the top's registers
26 ps less clock delay at SS than sign-off's, and a tree balanced on it came
out 10 ps off in the flat hierarchy (pvc_top-clock-1).

Clock entry
^^^^^^^^^^^

The partition's ``clk`` pin drives only the root buffer of its tree
(BUFx16f_ASAP7_75t_L), which is moved into the top row right under the pin
once the tree is built. The tree builder places it at the centre of its
sinks, about 86 um from the pin, and the wire between them is then driven by
the root buffer inside the partition. The top therefore sees one buffer input
and a short wire at the pin, and the delay of the long wire, which depends on
the slew at the pin, lies inside the arcs of the timing view. With the wire
at the pin the view can give it only as a lumped pin capacitance (14.1 fF in
release 1.0), into which the top's clock driver is slower than into the
resistive wire, so the view read the clock at the pin 4.0 ps later than the
flat hierarchy at SS and was optimistic for hold at every output (views-1).

The same holds for data pins: every port buffer of both levels is held at its
pin (placement status FIRM) from placement on, because timing repair
otherwise moves some of them away from the most sagging rails and leaves up
to 100 um of wire between pin and buffer (views-2, views-3).

A separate entry buffer under the pin, ahead of the root buffer, gave the
same agreement but added about 26 ps to the partition's insertion, which took
the hierarchy's mean arrival over its 595 ps. Moving the root buffer was
tried before release 1.0 and taken back, because the in-context comparison
then let the launch reference of the top's port delays follow the
partition's registers in the flat hierarchy; the comparison now holds that
reference equal on both sides (views-2).

Resets
------

``rst_n`` and ``presetn`` are asynchronous at the ports and active low. Each
level takes ``rst_n`` through a two-stage ``pvc_rst_sync`` on the ungated
clock. The top drives the partitions' ``rst_n`` pins from its
synchronized reset register, so a partition's internal reset follows ``rst_n``
by four ``clk`` cycles and the top's by two. ``presetn`` passes a two-stage
synchronizer in the ``pclk`` domain. Both edges of each reset are taken at
clock edges, so ready outputs, gate enables and synchronous resets change only
at edges. Apart from the synchronizers, every register that needs a reset
takes it synchronously, since the ASAP7 scan flops have no asynchronous reset.

The edge that asserts a level's internal reset drops its ready outputs and
raises its gate enables, and the next edge resets the registers behind the
gates.

The minimum lengths given in Interface, section "Resets", are derived below.
``rst_n`` must keep the core's reset status asserted for three ``pclk``
periods, so that the ``pclk`` side of the APB bridge sees it through its
synchronizer in any phase of a handshake. The synchronizer stages and the two
cycles needed to reset the gated registers are added to that.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``rst_n``
     - ``clk`` cycles
   * - three ``pclk`` periods (30 ns)
     - 36
   * - two synchronizer stages
     - 2
   * - gates opened, then gated registers reset
     - 2
   * - minimum length
     - 40

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``presetn``
     - ``pclk`` cycles
   * - asynchronous edge taken at the next ``pclk`` edge
     - 1
   * - two synchronizer stages
     - 2
   * - APB slave registers reset
     - 1
   * - minimum length
     - 4

A core reset alone leaves the ``pclk`` side running. The bridge sees the
core's reset status through its synchronizer, and an access that is in
progress or starts while the status is set ends with ``apb_pslverr``. The hold
registers of the bridge have no reset. After the reset, the ``clk`` side serves
a request only once it has seen the request low, so a reset inside a handshake
never returns reset values as read data and never repeats an access.

``presetn`` alone returns the APB slave to idle and leaves the ``clk`` domain
and all traffic unchanged. The ``clk`` side completes a request that it has
already taken and holds its acknowledge until the request falls, and the
``pclk`` side starts no new request until it sees the acknowledge low. A write
in progress may therefore take effect without being acknowledged.

Scan
----

The flops are replaced by scan flops after the floorplan, and the chains are
stitched by location after the first global placement. Each partition has four
chains, ``scan_in[3:0]`` to ``scan_out[3:0]``. The top has four further chains
and brings out the 32 chains of the partitions, with chain ``4+4p+i`` at the
top ports being chain ``i`` of partition ``p``.

No chain mixes clocks, so the ``pclk`` registers of the top form a separate
chain. No chain ends on the first stage of a synchronizer, so a scan output is
never driven by a flop that samples another domain.

The partition's flops are sorted by x and cut into four strips of equal
count. Each chain runs south through the west half of its strip and back north
through the east half, so both of its ends lie near the north pins.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 40 30

   * - level
     - flops per chain
     - run
   * - ``pvc_part``
     - 2,293, 2,293, 2,293 and 2,291 (9,170 in all)
     - pvc_part-place-1
   * - ``pvc_top``, own chains
     - 1,453, 1,453 and 1,452 on ``clk``, and 120 on ``pclk`` (4,478 in all)
     - release-1.4-trial-3 (chain trace of ``check-scan-shift``)

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. The clock gates are open, and the SRAM chip enables are held low so that
shifting neither reads nor writes a macro. The reset synchronizers have no
bypass. Their two stages are scan flops like every other register, so in
capture the chains set the internal resets, and ``rst_n`` and ``presetn`` reach
nothing but the first stage in any mode. A bypass multiplexer was tried first,
and synthesis merged it into a gate whose consensus term let ``rst_n`` reach
the reset tree and the gate enables in functional mode (pvc_part-signoff-1).

Floorplan
---------

Partition
~~~~~~~~~

The six macros stand in one row between the lane band and the north band as
three facing pairs, bank 0 (lower page) at the west, bank 1 in the middle and
bank 2 (upper page) at the east. The signal pins of ``fakeram_256x128`` lie on
M4 along one 84 um edge. In each pair the west macro is mirrored (MY) and the
east one is placed R0, so both pin edges face a channel between them, which
holds the bank's arbiters and its address and data multiplexers. The pairs
stand back to back with no gap, and the outer macros are flush with the west
and east core edges, so no sliver of rows is left beside a macro. Every macro
has a keep-out of 2 um. The lanes lie in a band below the macros, lane 0 at the
west and lane 1 at the east, under their ``rd_*`` pins on the south edge. Fill,
verdict, slot table and record logic lie in a band above the macros, under the
north-edge pins.

Signals are routed on M1 to M6, and the signal pins are on M5. The south edge
carries the 82 ``rd_*`` pins, each lane's under its own half, and the north
edge the remaining 310, with ``clk`` within 5 um of its centre. The supply pins
are the M6 straps. Taps are placed every 25 um in each row, inside the kit's
30 um rule.

The pins stand where the partition's pin plan puts them
(``flow/pvc_part/pin_plan.txt``), which gives each signal port one row with
its layer and rectangle. The floorplan stage places every port at its row, and
stops on a port without a row, a row without a port, or a rectangle that lies
off the die, off its planned edge or between the tracks of its layer. A
netlist change therefore moves no pin. The plan holds release 1.3's pins and
was written from that release's layout by ``scripts/pin_plan.py``. For a
derivative or a new outline, ``make pin-plan`` places the pins of the current
netlist by the pin placer under the edge rules above and writes a new plan
into the build folder. The build itself reads only the committed plan.

The size is recomputed from the netlist at every run and fixed at RTL freeze:

#. The pair channel is 24 um wide. After the keep-outs it leaves 20 um of rows,
   above the 14 um below which a row gets no tap, and about 555 M3 and 416 M5
   tracks for the roughly 530 signals (write and read data of two macros,
   address and control) that leave it at its north and south ends.
#. The core width is three pair widths (2 x 16.72 + 24 = 57.44 um) on the
   0.054 um site grid. The 310 north pins take about 15 um of it at one pin per
   0.048 um M5 track, so the pins do not set the width.
#. The core area is the cell area of the synthesized netlist, with each flop
   counted as its scan flop, plus the six macros, divided by 0.53. The height is
   that area over the width, rounded up to whole rows of 0.27 um.
#. The height beside the macros (core height less 84 um) is split between the
   lane band and the north band in the proportion of the lane flops to all
   flops, with the lane band rounded down to whole rows.
#. The die adds 1.08 um at the west and east and 0.54 um at the north and
   south, so that the M1 and M2 rails end inside it.

.. list-table:: Partition sizes (pvc_part-floorplan-1, ``RB_DEPTH`` 24)
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - cell area with scan flops
     - 5,160.6 um\ :sup:`2`
   * - macro area
     - 8,426.9 um\ :sup:`2`
   * - core area needed at 53%
     - 25,637 um\ :sup:`2`
   * - core width by height
     - 172.37 x 148.77 um
   * - die width by height
     - 174.53 x 149.85 um
   * - pair channel width
     - 24.0 um, 20 um of it rows
   * - gap between pairs
     - none
   * - macro keep-out
     - 2.0 um
   * - lane band height
     - 37.26 um (5,306 of the 9,170 flops are in the lanes)
   * - north band height
     - 27.51 um
   * - utilization
     - 53% at the floorplan, 54.4% after placement (pvc_part-place-1)

The floorplan check accepts a utilization of 52% to 54% of the core before
placement and up to 58% after it, because port buffers and repair add cells.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that fixes the partition rectangle. The frozen
netlist (``RB_DEPTH`` 24, 23,480 cells at synthesis) has 5,056.3 um\ :sup:`2` of
standard cells counted with their scan flops, and with the six macros
(8,426.9 um\ :sup:`2`) it fills 53.0% of the core. From then on the partition
core is fixed at 172.368 x 147.69 um and the die at 174.528 x 148.77 um
(25,964.5 um\ :sup:`2`). The top's die is given under Top below. Every later
RTL change names, in its commit, the report, review finding or failing test
that calls for it.

Top
~~~

``pvc_top`` is one long block. The eight partitions stand in one row along the
south edge, ``u_part0`` at the west, all placed R0 and facing the NAND PHYs.
Read returns enter each partition from the port rows below it and everything
else from the strip above, so the channels between partitions carry no top
signal and hold no cells. They are kept at the 5 um that separates the
partitions' edge pins and obstructions, which is 5.184 um on the placement
grid. Between the die's south edge and the partitions, 24 standard-cell rows
with taps hold the buffers of the 656 ``rd_*`` ports, and each channel's ports
lie on M5 directly below the ``rd_*`` pins of its partition. These rows run the
whole width of the die, because rows under 14 um long beside a macro get no
taps.

The shared logic lies in a strip along the north edge. The fill ingress, the
root of the record merge, the action queue, the register file and the clock
entry sit at the strip's centre. The fill ports lie from 60 um to 6 um west of
the centre and the record ports from 6 um to 60 um east of it, with the
``act_*``, ``rel_*``, ``clk`` and ``rst_n`` ports between them. The reset
synchronizer sits between the fill and record ports, since the ready outputs
are forced low straight from its output. The gate that forces ``fill_tready``
low takes the reset from a buffer of its own at the synchronizer, off the
core reset's buffer tree, which would otherwise put it several buffers down
(pvc_top-flat-1). The pair nodes of the merge and fill
trees sit over the channel between partitions ``2k`` and ``2k+1``, and the half
nodes over the channels between partitions 1 and 2 and between 5 and 6, near
the quarter points of the block. No wire between two registers therefore spans
more than a quarter of the block. The APB and test ports enter on M4 at the
west edge beside the strip, and the ``pclk`` side of the APB bridge sits there.

The top's ports come from its own pin plan (``flow/pvc_top/pin_plan.txt``),
which also holds release 1.3's ports. Besides the rules of the partition's
plan, the floorplan stage holds every ``rd_*`` row to the partition pin that
the port drives and stops where a port is not straight below its pin.

Placement holds the registers of each tree node in a region 40 um wide over its
channel, and the centre logic in regions beside its ports, during global
placement only. Regions kept through repair let the legalizer pull new buffers
back into a node's region, far from the loads they were added for
(pvc_top-place-1).

Top signals use M1 to M7, and only M7 over the partitions.

The size follows from the partition's outline:

#. The partitions' origins lie on a 0.432 um grid in x and a 4.32 um grid in y,
   the smallest steps on which the partition's sites, M5 pin tracks and M6
   straps fall on those of the top. A channel of 5.184 um gives a partition
   pitch of 179.712 um and a row 1,432.512 um long.
#. The width is the row plus side margins of at least 5 um, 1,442.5 um, rounded
   up to the 50 um bump pitch. The margins hold no rows.
#. At its busiest cut, beside the centre, the strip carries about 350
   horizontal wires: the fill beat to a half node (136), the record bus back
   (130), the configuration bus (26), the queue, credit and fill-error lines
   (about 20), the scan ports of four partitions (32), and the reset and clock
   trunks. At half of the M4 and M6 tracks (36.5 tracks per um of height) they
   need about 19 um, and 25 um is taken as the least strip height. The top's
   cells (2,368 um\ :sup:`2` at synthesis) need far less.
#. The port rows, the partitions with a 1.08 um halo below and above, the
   least strip and the core margins need 185.65 um, which the bump pitch rounds up to
   a die height of 200 um. The strip takes the remainder.

.. list-table:: Top sizes (pvc_top-floorplan-1)
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die width by height
     - 1,450 x 200 um, core 1.08 um inside the die, 7.25 times wider than high
   * - partitions
     - 174.528 x 149.850 um at x = 9.072 + 179.712k um, y = 8.64 um
   * - channel between partitions
     - 5.184 um, no rows (10 um at most)
   * - south port rows
     - 24 rows, 6.48 um (y = 1.08 to 7.56 um)
   * - strip
     - 145 rows, 39.15 um (y = 159.57 to 198.72 um)
   * - west and east margins
     - 9.072 um and 8.416 um, no rows
   * - taps
     - every 25 um, 5,017 taps and 338 end caps

Spare cells
~~~~~~~~~~~

Both levels carry sets of spare cells spread over their rows, so that a small
logic fix can be made in metal alone. Every set contains the cells below, in
RVT and at the smallest full drive that has a layout in the kit. Their inputs
are tied low and their outputs are left open.

.. list-table:: One spare set
   :header-rows: 1
   :widths: 34 10 56

   * - cell
     - count
     - note
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     -
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     -
   * - ``INVx1_ASAP7_75t_R``
     - 2
     -
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     -
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     -
   * - ``XNOR2x1_ASAP7_75t_R``
     - 1
     -
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - the kit's smallest buffer
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - the scan flop that every register of the design becomes, with ``SE``
       and ``SI`` tied low, so it acts as a D flop with a ``QN`` output
   * - ``TIELOx1_ASAP7_75t_R``
     - 2
     - one holds the inputs of the gates, one the pins of the flops

Sets are created after the scan chains are stitched at global placement, so no
spare flop is on a chain. The rows of a level fall into bands, each a run of
adjacent rows whose free extent is the same. These are the lane band, the
three pair channels and the north band of the partition, and the port rows and
the strip of the top. Each band gets a regular grid of sets no more than 40 um
(partition) or 140 um (top) apart in either direction. A set is first put down
as a cluster over three rows at its grid point, then legalized by detailed
placement and held in place from there on. The spare cells and the tie nets
are ``dont_touch``, so repair neither resizes nor removes a spare and never
buffers a tie net.

A row point's distance to a set is the Manhattan distance to the centre of the
set's farthest cell, so that the whole set lies within it. The place and
finish stages sample every row at 1 um steps and fail when a point lies more
than 50 um (partition) or 100 um (top) from its nearest complete set.

.. list-table:: Spare sets on the final layouts
   :header-rows: 1
   :widths: 16 10 14 24 18 18

   * - level
     - sets
     - cells
     - share of placed cells
     - farthest row point
     - limit
   * - ``pvc_part``
     - 19
     - 266
     - 0.81% of 33,010
     - 36.8 um
     - 50 um
   * - ``pvc_top``
     - 22
     - 308
     - 0.95% of 32,269
     - 87.8 um
     - 100 um

The clock pins of the spare flops are tied low, so the flops are not on the
clock tree. A spare flop on the tree would draw clock power in every cycle
while unused and add a sink that the tree has to balance. A fix that uses one
connects its clock pin to the nearest leaf net of the tree, in metal like its
other pins. Sign-off's structure, equivalence, constraint, clock and
electrical checks pass with the clock pins tied (spares-1).

The spares are counted with the other cells. In the SLVT share they are RVT
cells, and in the gating share the spare flops count as flops without a clock
gate. The finish stage of each level writes the spare map
``final_spares.csv`` beside its final database, with one line for every spare
cell: instance, cell, lower-left corner in um, and set. ``make views`` copies it
to the hand-off views as ``pvc_part_spares.csv`` and ``pvc_top_spares.csv``,
and the committed copies in ``handoff/`` are checked against the build by
sign-off.

A fix on spares runs as ``flow/common/spare_eco.tcl`` on a copy of the routed
database. A Tcl file of edits calls ``spare_connect`` for each spare pin that
is moved from its tie net onto a design net or a new one, and
``design_pin_connect`` for each input pin of a design cell that is moved onto
a net that the spares drive. The touched nets lose their wires, the
incremental global route and the detailed router lay them again, and the stage
fails if any cell was added, removed, moved or resized. ``make spare-trial``
runs it on the partition with the edits in ``tests/cases/spare_trial``, which
join a NAND2 and a flop and put two inverters in series in front of one design
load, and compares the result with the routed partition by sign-off's frozen
check. It is no part of the release build.

Verdict rule by release
-----------------------

A saturated count in any state, checked or not, relocates the codeword
(Interface, section "Verdict rule"). Releases 1.0 to 1.2 have the old rule,
under which a state whose check-mask bit is 0 never sets the verdict, so a
codeword whose only saturated count lies in a masked state can pass.

Release 1.3 made the change as a taped-out block takes one, in metal alone on
the spare cells of release 1.2's routed partition: seven spares of sets 7 and
14 and four moved design pins, with the RTL, model, cases and bench as a patch
applied to a copy. Its commit builds and signs it off as it was shipped.
Release 1.4 carries the rule in the RTL, model, cases and bench, and lays both
levels out again from that RTL at release 1.2's outlines, pins, floorplan,
power grid, spare-set plan and flow settings, so every spare set is complete
again and the old hold gates of the relocate bits are gone.

Power
-----

The static drop may be 3% per rail at 1.25 times full-load power, which is
2.4% at full-load power. The drops of the two levels add, so the 2.4% is split
between them:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - level
     - measured from
     - share
     - at 0.63 V
   * - ``pvc_part``
     - its M6 supply pins
     - 0.5%
     - 3.2 mV
   * - ``pvc_top``
     - the bumps to the partition pins
     - 1.9%
     - 12.0 mV

The top takes the larger share because its M8 and M9 mesh carries the current
of the macro rows. Each macro is counted at 1.8 mW, which is about
1.3 W/mm\ :sup:`2` over its area and 10.8 mW per partition. Full-load power is
the power over the workload window at SS.

A partition has rails on M1 and M2, straps on M5 and M6 over the macros' M4
supply pins, and supply pins on M6. The regular M5 pitch does not follow the
macro pairs, so a row end beside a macro can lie several microns of thin rail
from its first via. Where the nearest regular M5 pair lies more than 1.35 um
(a quarter of the pitch) inside such a row end, a pair of its own is placed
0.2 um inside it, over the rows of the macro band only. Five of the six row
ends in the macro channels have one. The top has rails and M5 and M6 straps in
its own rows, straps on M7 over the whole die joining the partitions' M6 pins,
and a mesh on M8 and M9 fed from bumps. The M7 pitch divides the partition
pitch, so every partition sees the same straps, with a VDD and VSS pair astride
its centre line, where the drop analysis takes in its current. M8 alone carries
current east and west to that line, so its straps are 2.0 um wide, the layer's
limit. The vias between M6 and M7 and between
M8 and M9 are spread to cut pitches of 0.078 um and 0.114 um, because the grid
generator's default via arrays break the deck's cut spacing there.

VDD and VSS bumps alternate as a checkerboard on one array of 50 um pitch, so
each rail has one bump per 5,000 um\ :sup:`2`. The array has 29 columns and 4
rows, starting half a pitch inside the die's south-west corner, with VDD where
the column and row indices add up to an even number. Only these bump positions
are feed points at sign-off. The top's flow finds the M9 straps of each bump's
own net under its 20 um pad and puts a feed point at four heights on each of
them. It writes them as the power sources of the top's sign-off configuration
(``make top-bumps``), and it stops if a pad covers no strap of its net.

.. list-table:: Power grid (pvc_part-floorplan-1, pvc_top-floorplan-1, pvc_top-grid-1)
   :header-rows: 1
   :widths: 40 30 30

   * - layer
     - width
     - pitch of a VDD and VSS pair
   * - partition straps, M5
     - 0.12 um
     - 5.4 um
   * - partition straps at the row ends beside the macros, M5
     - 0.12 um
     - one pair at each of five row ends
   * - partition straps, M6 (supply pins)
     - 0.288 um
     - 5.4 um
   * - top straps outside the partitions, M5
     - 0.12 um
     - 5.4 um
   * - top straps outside the partitions, M6
     - 0.288 um
     - 4.32 um
   * - top straps over the whole die, M7
     - 0.544 um, 0.224 um apart
     - 9.984 um
   * - mesh, M8
     - 2.0 um
     - 6.08 um
   * - mesh, M9
     - 1.6 um
     - 10 um
   * - bumps
     - 58 per rail, 464 feed points per rail
     -

Power and static drop of the testbench runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power is taken at SS over the window of each testbench run, from the routed
netlists of both levels with their SS extraction (``make power-reports``). The
drop is solved from the same cell powers on each level's own grid, with the top
fed at the bump feed points of sign-off. An active SRAM is counted at 1.8 mW,
so every figure that includes SRAM current is an estimate. The partition's
drop is taken from its M6 supply pins and the top's from the bumps to the pins
of the same partition, and the two are added for the partition with the
largest sum. All runs share the grid, the feed points and the resistances, so
they differ only in current.

.. list-table:: Standard-cell power and static drop at SS (power-reports-7)
   :header-rows: 1
   :widths: 20 22 16 14 14 14

   * - run
     - level
     - standard cells
     - share of full load
     - drop VDD
     - drop VSS
   * - ``idle``
     - ``pvc_top``
     - 1.51 mW
     - 15.2%
     - 0.28 mV
     - 0.27 mV
   * - ``idle``
     - ``pvc_part``, 8 copies
     - 3.47 mW
     - 5.5%
     - 0.87 mV
     - 1.25 mV
   * - ``idle``
     - hierarchy
     - 4.97 mW
     - 6.8% (limit 15%)
     - 1.52 mV, 0.24%
     - 1.63 mV, 0.26%
   * - ``partial``
     - ``pvc_top``
     - 5.52 mW
     - 55.8%
     - 4.31 mV
     - 3.86 mV
   * - ``partial``
     - ``pvc_part``, 8 copies
     - 19.39 mW
     - 30.9%
     - 1.74 mV
     - 1.72 mV
   * - ``partial``
     - hierarchy
     - 24.91 mW
     - 34.3% (limit 40%)
     - 6.05 mV, 0.96%
     - 5.57 mV, 0.88%
   * - ``workload``
     - ``pvc_top``
     - 9.90 mW
     - 100%
     - 4.21 mV
     - 4.08 mV
   * - ``workload``
     - ``pvc_part``, 8 copies
     - 62.83 mW
     - 100%
     - 1.74 mV
     - 1.70 mV
   * - ``workload``
     - hierarchy
     - 72.73 mW
     - 100%
     - 5.94 mV, 0.94%
     - 5.78 mV, 0.92%
   * - ``workload`` at 1.25 times
     - hierarchy
     - 90.91 mW
     -
     - 7.43 mV, 1.18% (limit 3%)
     - 7.23 mV, 1.15% (limit 3%)

The hierarchy's drop is the larger of the worst partition's sum and the worst
drop of the top's own cells. With SRAMs, the hierarchy draws 11.2 mW idle,
51.2 mW in ``partial`` (12 of 48 SRAMs active) and 159.1 mW at full load,
which is 198.9 mW at 1.25 times. No SRAM of the six idle partitions is enabled
in the ``partial`` window. Both ratio limits and the drop limit at 1.25 times
full load are met. The clock tree takes 21.3 mW of the full load, against
35.1 mW in release 1.1 (power-reports-5). ``make power-breakdown`` splits the
full load by group, clock-tree section and unit (power-breakdown-3).

The partition's drop at full load is 0.28% on VDD and 0.27% on VSS, within its
0.5% share. The top's drop to the partition pins is 0.67% on VDD and 0.65% on
VSS, within its 1.9%. Before the top's M8 straps were widened and the M7 pairs
placed over the partitions' centre lines, the top read 1.40% and 1.36%
(power-reports-5, pvc_top-grid-1). Sign-off's partition ``ir`` check, which
takes the whole run's average power, reads 0.20%, and the top's 0.83%. The
top's drop is an upper bound, because the solver takes each partition as one
load whose current enters its M6 pins at the partition's centre line.

The reports also solve both levels again with every SRAM at the power that the
analysis gives its view over the same window, and print those drops beside the
figures at 1.8 mW. The drop limit counts an active SRAM at 1.8 mW, so these
figures are a sensitivity and are not judged, but a report that cannot compute
them fails. They are held in a note to 2.5% per rail at 1.25 times full load,
which leaves 0.5% under the 3%, both for the worst partition with the top's
drop to it and for the top's own cells. The view gives 3.24 mW for an active
macro at full load instead of 1.8 mW, and with it the drop at 1.25 times full
load reads 1.56% on VDD and 1.52% on VSS (power-reports-7), against 2.88% and
2.74% in release 1.1 (power-reports-5). The top's own cells read 0.81% and
0.80%.

The figures in this section are those of release 1.2. On release 1.3's
patched partition the reports give 72.6 mW at full load, idle and partial
shares of 6.8% and 34.3%, and a drop at 1.25 times full load of 1.18% on VDD
and 1.14% on VSS, 1.56% and 1.51% with the SRAM view's own power
(power-reports-8).

.. list-table:: Drop with the SRAM view's own power, full-load window (power-reports-7)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - case
     - cells and SRAMs
     - drop VDD
     - drop VSS
     - at 1.8 mW (VDD, VSS)
   * - full load
     - 228.2 mW
     - 1.25%
     - 1.21%
     - 0.94%, 0.92%
   * - 1.25 times full load
     - 285.2 mW
     - 1.56% (target 2.5%)
     - 1.52% (target 2.5%)
     - 1.18%, 1.15%

Interface budgets
-----------------

Top ports
~~~~~~~~~

Budgets count from the mean clock arrival at the registers at SS. Minimum
delays are 0, and each interface's budget applies to its inputs and outputs
alike. Each input is driven by ``BUFx4_ASAP7_75t_R`` and each output is
loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 35 20 20 25

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``rd_*``
     - ``clk``
     - 330 ps
     - 3 ns
   * - ``fill_*``
     - ``clk``
     - 450 ps
     - 3 ns
   * - ``rec_*``
     - ``clk``
     - 420 ps
     - 3 ns
   * - ``act_*``, ``rel_*``
     - ``clk``
     - 380 ps
     - 3 ns
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 3 ns

An input budget of 330 ps leaves about 478 ps of the period, less the setup
time, for the port buffer, the wire and the first register.

Partition pins
~~~~~~~~~~~~~~

The partition's budgets are derived from those of the top, and count from the
mean arrival at the partition's own registers. Both levels are built to the
same mean arrival of 595 ps, and 25 ps of the read-return budget is kept for a
difference between the two levels' means. ``rst_n`` is asynchronous at the
partition and goes straight to its synchronizer.

.. list-table:: Partition budgets (pvc_part-floorplan-1)
   :header-rows: 1
   :widths: 30 52 18

   * - pins
     - derived from
     - budget
   * - ``rd_*``, inputs and ``rd_ready``
     - the top's 330 ps, 20 ps for its port buffer (``BUFx4_ASAP7_75t_R`` at
       SS), 5 ps for the short wire from the south port rows and 25 ps for the
       difference in mean arrival
     - 380 ps
   * - ``fill_*``, ``cfg_*``, ``rec_ready``, ``rel_ready`` and ``scan_in``
       inputs
     - a strip register's clock-to-output (about 60 ps) and up to 150 um of
       buffered wire (about 90 ps) need about 150 ps. The budget gives the top
       three times that and leaves the partition 358 ps to its input
       registers.
     - 450 ps
   * - ``rec_*``, ``rel_*``, ``fill_credit``, ``evt_fill_error`` and
       ``scan_out`` outputs
     - the same wire to the strip's merge, queue, credit and counter registers
       plus their setup time
     - 450 ps
   * - every pin in ``shift``
     - the top's shift budget
     - 3 ns

These budgets are those of the partition's constraints and of its sign-off
configuration. The top is laid out and signed off with the partition's timing
views, so every path through a partition pin is timed there against the top's
wires, and ``check-views`` compares the views with the flat netlists inside
the top.

Size
----

The estimates are 26,000 cells for each partition with its six macros and
16,000 for the logic of the top, which gives about 42,000 cells of unique logic
and 224,000 cells with 48 macros for the hierarchy. The counts are taken at the
first synthesis with the timing-driven settings that the block will use. The
read-return buffer depth ``RB_DEPTH`` is then set within 8 to 24 to bring the
partition nearest its estimate.

The locked ``cells`` settings of sign-off are twice the estimates, and
sign-off allows 1.5 times the setting, so a change of synthesis settings alone
cannot fail the size check.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - level
     - estimate
     - ``cells`` setting
     - allowed
     - first synthesis
   * - ``pvc_part``
     - 26,000
     - 52,000
     - 78,000
     - 24,673
   * - ``pvc_top`` alone
     - 16,000
     - 32,000
     - 48,000
     - 15,296

The partition was synthesized at each buffer depth with the same settings
(pvc_part-synth-1). No depth reaches 26,000 cells, and 24 comes nearest, so
``RB_DEPTH`` is 24 (``rtl/pvc_pkg.sv``). The top's count is that of its own
logic with the partitions as black boxes, from the same run.

.. list-table:: Partition cells against ``RB_DEPTH`` (pvc_part-synth-1)
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``RB_DEPTH``
     - cells
     - registers
     - area with SRAMs (um\ :sup:`2`)
   * - 8
     - 21,531
     - 7,459
     - 12,053.6
   * - 16
     - 23,334
     - 8,351
     - 12,423.5
   * - 20
     - 23,808
     - 8,799
     - 12,582.2
   * - 24
     - 24,673
     - 9,239
     - 12,752.7

Later runs count the cells of the RTL as it then stood. Layout adds port
buffers, the repeaters of the strip's long buses and design repair. The placed
counts exclude taps and come before the clock tree and routing, so they are
estimates of the final size.

.. list-table:: Later cell counts
   :header-rows: 1
   :widths: 22 39 39

   * - level
     - synthesis
     - placement, without taps
   * - ``pvc_part``
     - 24,914, 9,170 registers (pvc_part-synth-1)
     - 27,709 (pvc_part-place-1)
   * - ``pvc_top`` alone
     - 15,137, 4,453 registers (pvc_top-floorplan-1)
     - 24,114 (pvc_top-place-1)
   * - hierarchy
     - 214,449 with 48 macros
     - 245,786 with 48 macros

SLVT cells make up 2.6% of the partition at synthesis (pvc_part-synth-1),
6.3% of the placed partition, whose port buffers repair took from SLVT
(pvc_part-place-1), and 9.4% of the placed top (pvc_top-place-1). The limit is
35%.

Verification
------------

The reference model is written in Python from Interface. It models a partition
and the top's records, actions and releases, and its tests run with
``make model``. It also writes the vector cases ``basic``, ``limits`` and
``hazards`` under tests/cases (``make vectors``), which the testbench replays
against the RTL.

The self-checking testbench ``pvc_tb`` is written from this specification and
Interface, not from the RTL. It instantiates ``pvc_top`` as ``dut``, keeps a
scoreboard of written data, counts, flags, verdicts and slot completion,
and checks all outputs, including the valid and ready rules and the order of
records and entries. The design takes at each clock edge the inputs that
the testbench set after the previous edge. The ``clk``-side inputs are set
from an always block on ``clk``, and the APB master changes its outputs 1 ns
after the ``pclk`` edge. The partition's sign-off uses the same testbench with
``dut.u_part0`` as its instance, so the workload exercises partition 0.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 14 64 22

   * - run
     - content
     - figure
   * - ``workload``
     - slots preloaded, then a window of at least 3,072 cycles with every lane
       at one beat per cycle and fill at one beat per cycle into free slots,
       including fill and both lanes of a partition in one bank
     - ``slot_cycles`` of 1,536, window start and end
   * - ``partial``
     - partition 0 and one other busy, six idle
     - activity for power
   * - ``idle``
     - configuration, then a long stretch without traffic
     - activity for power
   * - ``latency``
     - uncontended codewords
     - ``record_latency``, 16 at most
   * - ``random``
     - random order of codewords over slots and channels, random gaps, random
       backpressure on ``rec_tready``, ``act_ready`` and ``rel_ready``
     -
   * - ``hazards``
     - fill packets of 191 and 193 beats, fill into a busy slot, read of a slot
       that is not ready, repeated reads, codewords of 255 and 257 beats and
       page 3, saturated counts, thresholds at 0, 1023 and the count plus or
       minus one, check mask, a codeword whose beats span two refills of its
       slot, and stale codewords whose slot is started anew while their tag
       waits in the read-return buffer, the buffer head, each compare stage
       or the held result, or before their last beats arrive, on both lanes
       of every partition
     -
   * - ``vectors``
     - the model's cases ``basic``, ``limits`` and ``hazards``
     -
   * - ``resets``
     - each reset alone and both together in mid-traffic at their minimum
       length from a random start state, a core reset in each ``pclk`` cycle
       of an APB read and write, a core reset just after an APB read's
       ``apb_pready`` with a read or write behind it, a core reset whose first
       cycle has no slot event, a transfer in the first cycle after each
       reset, ready outputs at 0 from the edge after each internal reset is
       asserted
     -
   * - ``gated``
     - a codeword arriving at a partition whose gates are all closed
     -
   * - ``actstall``
     - ``act_ready`` held low for longer than a slot refill, order of actions,
       releases and fills
     -
   * - ``apb``
     - reset values, reads and writes, unmapped addresses, counters and their
       clearing, write to ``ID``, accesses during a core reset
     -
   * - ``backlog``
     - in each partition in turn, one-beat codewords on both lanes and fill
       packets of one to three beats at one beat per cycle, until the macro 0
       queue of the fill sink holds the fill back, with words 0 to 2 of six
       slots written once inside each backlog and read back, ``fill_tready``
       high for the first 16 beats into an empty sink, a whole packet at one
       beat per cycle afterwards, and the fill-error counters; then, in
       partition 0 from four core resets, a one-beat packet into a FREE slot
       among backed-up packets, its write edge found from the fill port
       (section "Throughput"), and a read of that slot whose first beat is one
       cycle before that edge, at it and one cycle after it; last, both lanes
       of partition 1 starting together into a backed-up sink, which fills
       the macro 0 queue to 15
     -

Sign-off is the ``signoff`` command at each level, configured in
signoff/pvc_part.toml and signoff/pvc_top.toml, each of which includes the
locked limits of its level. ``make signoff`` builds both levels from a clean
checkout to GDS, runs the command at the partition and at the top, and then
runs the project's own checks, which cover what the command does not
measure. Each check prints one PASS or FAIL line, and ``make signoff`` fails
if either level or any check fails.

.. list-table:: Own checks of ``make signoff``
   :header-rows: 1
   :widths: 24 76

   * - target
     - what it checks
   * - ``check-flat-timing``
     - setup and hold across the flat hierarchy at SS and FF in both modes,
       on the netlists and extractions of the two sign-off runs
   * - ``check-clock-tree``
     - clock insertion and skew of each partition from its pin, and of the
       hierarchy from the top's ``clk`` port
   * - ``check-scan-shift``
     - a scan shift simulation through the 4 chains of the partition and the
       36 of the top, on the routed netlists
   * - ``check-reset-x``
     - a short four-state reset simulation of the RTL and the routed netlists
       of both levels, in which no control output is unknown after reset
   * - ``check-floorplan-final``
     - utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers against this floorplan, and every pin against its
       level's pin plan, on both routed levels
   * - ``check-gating``
     - the share of flops behind a clock gate, 92% at least
   * - ``check-slvt``
     - the share of SLVT cells, 35% at most
   * - ``check-power``
     - the power ratios at SS from the activity of the testbench on the routed
       netlists (idle at most 15% and ``partial`` at most 40% of full-load
       standard-cell power), and no SRAM enable in an idle partition during
       ``partial``
   * - ``check-gate-windows``
     - every clock gate of the top closed in each idle window of the ``idle``
       and ``gated`` runs, and open for the first transfer after it
   * - ``check-fill-depth``
     - the depth of every fill-sink queue in all testbench runs, against the
       figures in section "Throughput"
   * - ``check-views``
     - the LEF and Liberty views of both levels against their layouts, and
       their timing at most 5 ps optimistic against the flat netlists, alone
       and with the partition's views in the top

Each check has a twin, named with ``-bad``, that gives it a known fault and
must see it fail, and that runs outside ``make signoff``. CI runs the
floorplan check on the placed partition (``make check-floorplan`` and
``make check-floorplan-bad``), the bad pin plans that must stop the
partition's floorplan stage (``make check-pin-plan-bad``) and the shares of
gated flops and SLVT cells on its placed netlist (``make place-stats``). The
proofs ``make prove-lane-index``, ``make prove-verifying-state`` and ``make
prove-fill-depth`` run outside CI and ``make signoff``. Each miss that is
still open stands in signoff/pending with its figure.

Mutants that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check on release 1.5's RTL leaves ten mutants that no
testbench run of that release catches, six in the partition's draw and four
in the top's. Two of them, partition 109 and top 25, remove a restart clear
in one lane and do change a record's slot-not-ready flag under legal
traffic. They are test gaps of the release's bench: the hazards run's
restarts on every lane catch top 25 (bench-restart-2), and its restarts with
a stale tag in every buffer entry catch partition 109 (bench-restart-3). The
other eight change no port under traffic that Interface allows. Two are the
same change in two slots of the slot table, and ``make prove-verifying-state``
proves it equal to the design at the slot table's ports, and a third changes
a place of the macro 1 fill queue that ``make prove-fill-depth`` proves is
never used. The others stay listed with the reason below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 42 14

   * - mutant
     - change
     - why no port shows it
     - status
   * - partition 101, top 98
     - slot 7 (top: slot 1 of ``u_part2``) never moves from READY to
       VERIFYING
     - The slot table treats READY and VERIFYING alike. The two differ only in
       a cycle in which a slot's completion entry is released while a record
       sets a pair of the same slot, and a completed slot has every pair set.
       A record with page tag 3, which sets no pair bit, would complete the
       slot again, but it always carries the length error.
     - proved equal (verifying-state-1)
   * - partition 109
     - lane 0's restart clear of read-return buffer entry 12 stuck off
     - A stale codeword whose tag waits in entry 12 when its slot is started
       anew keeps its ready bit and counts for the new use. The release's
       tests never left a stale tag in that entry.
     - caught since bench-restart-3
   * - top 25
     - lane 1 of ``u_part2`` loads its buffer head without the restart clear
     - The same for a tag that moves from the buffer to the head at the edge
       of the restart. The release's restart tests ran on other lanes.
     - caught since bench-restart-2
   * - partition 9
     - lane 0's clock gate enable at 1
     - The gate opens in more cycles, and the lane's registers hold their
       value in the added edges.
     - survivor, not proved
   * - partition 98
     - the fill-error pulse inverted in the slot table's busy term
     - The root gate opens in almost every cycle. The one cycle in which the
       term is lost follows a fill beat that left an entry in the fill sink,
       whose own busy term opens the gate.
     - survivor, not proved
   * - top 11
     - the action queue's busy term without the quarter-point nodes
     - A release moves up from a quarter-point node in the same cycle as the
       record that completed its slot, or behind older records of its
       partition, and the record tree's busy term opens the same gate.
     - survivor, not proved
   * - top 27
     - the APB bridge's armed flag toggles while the request is seen
     - The flag guards against a request still seen when a core reset ends.
       A reset of the minimum length ends only after the bridge has dropped
       every request (section "Resets"), and otherwise only the core gate's
       activity changes.
     - survivor
   * - partition 100
     - bank 2's macro 1 write request taken as valid whenever it names bank 2
     - The macro writes the last word of that request again, which changes
       nothing, unless a core reset dropped the request. The reset leaves that
       slot FREE, and Interface gives no contents for it.
     - survivor
   * - partition 111
     - place 5 of the macro 1 fill queue loads when it should hold and holds
       when it should load
     - The queue never holds more than one entry (section "Throughput"), so
       place 5 and every place that its contents shift into are never valid,
       and an invalid place never reaches a port.
     - proved unused (fill-depth-1)

The proof runs in two parts. The ``record_page`` task of
``formal/verifying_state.sby`` shows on the whole partition that every
buffer entry, compare stage and result of both lanes, and so every record
that reaches the slot table, carries the length error with page tag 3. It
starts from zeros, as sign-off's own proofs do, with every input free, the
macros' read data free, every clock gate free to pass or hold each edge, and
``scan_en`` and ``test_mode`` at 0. The ``prove`` task then compares the slot
table with a copy in which one slot never moves to VERIFYING, for each of
the eight slots in turn, with every input free except that rule and a reset
in common. ``make prove-verifying-state-bad`` must give three
counterexamples: a lane that drops the page term (with codewords of four
beats taken as whole, so that it fits the proof's depth), a slot 7 that sets
no pair, and the changed slot 7 without the page rule on its inputs. The
partition's mutants 9 and 98 and the top's 11 open or close a gate over a
whole lane or level, and no proof at that size was made.
