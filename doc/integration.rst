Integration
===========

``pvc_top`` is delivered as one hardened block of 1,450 x 200 um in ASAP7, with
its eight ``pvc_part`` partitions inside. Its south edge faces the NAND channel
controllers, which drive ``rd_*``. Its north edge faces the write buffer
(``fill_*``, ``rel_*``), the command scheduler (``act_*``) and the record
consumer (``rec_*``). The APB and test ports enter on the west edge. Ports and
registers are defined in Interface, and the budgets and floorplan in the
Specification.

Release 1.5 is signed off at both levels by one ``make signoff`` from a clean
checkout (pvc_part-signoff-12 and pvc_top-signoff-10, own-checks-11), and the
known limits at the end of this manual apply. Every figure below names the run
that measured it. Many name the runs of release 1.2, commit c59a51d
(pvc_part-signoff-9, pvc_top-signoff-7, own-checks-8, power-reports-7); the
next sections give the figures that releases 1.3 to 1.5 change, and the
section "Clocks" gives release 1.5's arrivals.

Release 1.5
-----------

Release 1.5 changes the function in one rule: a codeword counts for its slot
only if no fill packet started the slot anew between its first beat and its
record (Interface, section "Slot states and completion"). Both levels are laid
out again, so for the chip:

* The top's netlist, GDS, SPEF, Liberty views and spare map change, and so do
  the partition's inside it.
* The partition's and the top's LEF, every pin shape and the bump map are
  release 1.4's, which are release 1.3's: both abstracts are byte-equal (LEF
  6d318133a61f62e6 and 2d105bb1dfe1702c, first 16 digits of SHA-256).
* The hierarchy's registers sit 596.5 ps after the ``clk`` pin at SS, in the
  mean, where release 1.4's sat at 570.3 ps (section "Clocks"). Neighbours
  clocked at 595 ps see the block 1.5 ps late.

Release 1.4
-----------

Release 1.4 has release 1.3's function. It carries release 1.3's verdict
rule in the RTL, and both levels are laid out again from it, so for the chip:

* The top's netlist, GDS, SPEF, Liberty views and spare map change, and so do
  the partition's inside it.
* The partition's and the top's LEF, every pin shape and the bump map are
  release 1.3's. Both abstracts are byte-equal to release 1.3's (LEF
  6d318133a61f62e6 and 2d105bb1dfe1702c, first 16 digits of SHA-256), and the
  pin lists of both final layouts equal release 1.3's (``runs/release-1.4.rst``).
  The pin tables and positions below hold unchanged.
* The hierarchy's registers are clocked 570.3 ps after the ``clk`` pin on
  average at SS, with 62.7 ps of spread, and the top's own registers 9.2 ps
  after that mean at SS and 10.2 ps before it at FF (own-checks-10). Flat setup across the hierarchy is +1.4 ps and hold
  +15.2 ps.
* Full-load standard-cell power is 69.9 mW (idle 6.4%, partial 33.9%), and
  the static drop at 1.25 times full load 1.27% on VDD and 1.19% on VSS,
  1.66% and 1.56% with the SRAM view's own power (power-reports-9). Sign-off's
  drop is 0.15% in the partition and 0.82% at the top (pvc_part-signoff-11,
  pvc_top-signoff-9).

Release 1.3
-----------

Release 1.3 changes the verdict rule: a saturated count in any state, checked
or not, makes the codeword's verdict relocate (Interface, section "Verdict
rule"). Releases 1.0 to 1.2 let a codeword whose only saturated count lies in
a masked state pass. Firmware that masks a state to ignore it now sees
relocate for such a codeword, in its record and in its slot's action.

The change is made in metal alone on the partition's spare cells, so for the
chip:

* The partition's GDS, netlist, SPEF and Liberty views change, and so does the
  top's GDS, which merges the partition's. ``make saturated-views`` on a
  checkout of release 1.3's commit writes them into
  ``build/eco/saturated_relocate/views``, and then stops with an error at its
  last step, the copy of the top's spare map, which is release 1.2's and
  stands in ``handoff/``.
* The partition's LEF and pins, and the top's LEF, pins, netlist, layout and
  bump map, do not change.
* The partition's spare map among the change's views gains a last column that
  names the change on the seven spares that it took (committed in release
  1.3's commit as ``handoff/pvc_part_saturated_relocate_spares.csv``); the
  top's map is unchanged.

Release 1.3's runs repeat release 1.2's figures in the sections below, with
these exceptions: flat setup across the hierarchy is +14.7 ps against +14.4 ps
(own-checks-9), and full-load standard-cell power is 72.6 mW against
72.7 mW, and the drop at 1.25 times full load on VSS 1.14% against 1.15%
(power-reports-8). Its own paths, through the spares it took, have +23.0 ps of
setup at SS and +49.9 ps of hold at FF on the partition's sign-off
extraction (``runs/release-1.3.rst``).

Instantiation
-------------

The block is the module ``pvc_top`` of ``build/views/pvc_top/pvc_top.v``. It
has no parameters, and every port must be connected. Its abstract is the macro
``pvc_top`` (``CLASS BLOCK``, ``SIZE 1450 BY 200``, origin at the south-west
corner). The views assume the block placed in R0. Any other orientation moves
the pin edges and the bump positions with it.

The abstract obstructs M1 to M9 over the whole die, so the chip routes no
signal or supply across the block. Signals are reached at the pins on the die
edge, and the supplies through the bumps.

Pins
----

The pins lie on the die edge, on M5 for the north and south edges and on M4 for
the west edge. A pin shape is 0.024 x 0.084 um, and the centres of neighbouring
pins are at least 0.096 um apart on the south edge and 0.192 um on the north
and west edges. The positions below are the centres on the final layout of
pvc_top-signoff-7, in um from the die's south-west corner. The exact shapes are
in the abstract.

The pins of both levels are placed from committed pin plans, which hold
release 1.3's pins (Specification, section "Floorplan"). A revision that
changes no port therefore keeps every pin shape, and the abstract with it.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 40

   * - edge
     - layer
     - ports
     - position
   * - south
     - M5
     - ``rd_*`` of channel ``2p`` (656 pins in all)
     - x = 69.2 to 85.3, plus 179.712 ``p``
   * - south
     - M5
     - ``rd_*`` of channel ``2p+1``
     - x = 96.4 to 111.0, plus 179.712 ``p``
   * - north
     - M5
     - ``fill_*``
     - x = 687.7 to 713.8
   * - north
     - M5
     - ``act_*``, ``rel_*``
     - x = 719.0 to 722.7
   * - north
     - M5
     - ``rst_n``, ``clk``
     - x = 722.8, 723.0
   * - north
     - M5
     - ``rec_*``
     - x = 731.1 to 756.8
   * - west
     - M4
     - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - y = 158.6 to 192.4
   * - west
     - M4
     - ``apb_*``, ``pclk``, ``presetn``
     - y = 166.0 to 198.9

Each channel's 41 pins lie under its partition ``p = c / 2``, so the read
returns of a channel controller cross no other channel. Every input is
buffered at the port inside the block.

Clocks
------

``clk`` must come from the same root as the clocks of the channel controllers
and the write buffer. The block's tree is built to bring ``clk`` to every
register 595 ps after the ``clk`` pin at SS, in the mean within 8 ps and
every register within 100 ps (Specification, section "Clock tree"), and the
neighbours must clock their registers on the ``rd_*``, ``fill_*``, ``rec_*``,
``act_*`` and ``rel_*`` interfaces at the same arrival. The port budgets hold
only if they do. Release 1.5's arrivals:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - ``clk`` arrival after the ``clk`` pin (ps)
     - SS
     - FF
   * - every register of the hierarchy, mean (own-checks-11)
     - 596.5
     - 377.3
   * - every register of the hierarchy, range (own-checks-11)
     - 575.1 to 622.1
     - 346.1 to 396.4
   * - the top's own registers, mean (own-checks-11)
     - 599.8
     - 366.6
   * - partition ``clk`` pins (own-checks-11)
     - 330.3 to 341.0
     - 207.5 to 219.4

TT was not measured. The skew over the hierarchy is 46.9 ps against the limit
of 100 ps. Inside each partition the registers sit 256.0 to 265.5 ps after
its ``clk`` pin with 25.3 ps of skew. The sign-off of the top counts the port
budgets from the mean arrival at the top's own registers, 3.3 ps after the
hierarchy's mean at SS (own-checks-11). At FF the top's registers sit 10.7 ps
before the hierarchy's mean, so against neighbours clocked at the
hierarchy's mean the block's outputs change up to 10.7 ps earlier at FF than
its own sign-off assumes. The flat timing check counts the budgets from the
hierarchy's mean and holds them (own-checks-11).

``pclk`` (100 MHz) has no phase relation to ``clk``. Its registers sit 131.1 ps
after the ``pclk`` pin at SS (pvc_top-signoff-7), and the APB budget of 4 ns
leaves that arrival no weight. In ``shift`` both clocks run at 10 ns.

Port budgets
------------

A budget is the part of the cycle taken outside the block, counted from the
mean clock arrival at the registers. For an input it covers the source's
clock-to-output and wire, and for an output the wire and the setup time of the
receiving register. Every minimum delay is 0, so an input may change right at
the clock edge, and a register outside that captures an output may ask no hold
time beyond what its own wire gives. The budgets assume that each input is
driven by ``BUFx4_ASAP7_75t_R`` or a stronger cell and that each output drives
10 fF at most. Timing is signed off with 25 ps of setup and 8 ps
of hold uncertainty and 5% derates on cells and nets.

.. list-table::
   :header-rows: 1
   :widths: 30 24 10 18 18

   * - interface
     - ports
     - clock
     - ``func`` (ps)
     - ``shift`` (ps)
   * - read returns
     - ``rd_*``, ``rd_ready``
     - ``clk``
     - 330
     - 3,000
   * - fill
     - ``fill_*``, ``fill_tready``
     - ``clk``
     - 450
     - 3,000
   * - records
     - ``rec_*``, ``rec_tready``
     - ``clk``
     - 420
     - 3,000
   * - actions and releases
     - ``act_*``, ``rel_*``
     - ``clk``
     - 380
     - 3,000
   * - APB
     - ``apb_*``
     - ``pclk``
     - 4,000
     - 3,000
   * - core reset
     - ``rst_n``
     - ``clk``
     - asynchronous
     - 3,000
   * - APB reset
     - ``presetn``
     - ``pclk``
     - asynchronous
     - 3,000
   * - scan chains 0 to 2 and 4 to 35
     - ``scan_in``, ``scan_out``
     - ``clk``
     - held at 0, not observed
     - 3,000
   * - scan chain 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``pclk``
     - held at 0, not observed
     - 3,000
   * - test controls
     - ``scan_en``, ``test_mode``
     -
     - held at 0
     - held at 1

Each budget applies to the inputs and outputs of its interface alike. In
``func`` the resets need only reach their synchronizers within one ``clk``
period of 833 ps and have no hold check, and ``scan_out`` carries a delay of
450 ps so that its drivers are constrained although nothing captures it.

Resets
------

Both resets are active low, asynchronous at the pins, and may be asserted and
released at any time and in either order. Each must last at least its minimum
length with its clocks running, and a reset of one domain alone leaves the
other running.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - reset
     - minimum length
     - internal release
   * - ``rst_n``
     - 40 ``clk`` cycles, with ``clk`` and ``pclk`` running
     - the top's logic 2 ``clk`` cycles and each partition 4 cycles after
       ``rst_n`` rises
   * - ``presetn``
     - 4 ``pclk`` cycles, with ``pclk`` running
     - the APB slave through its two-stage synchronizer on ``pclk``

At power-up both resets are held low until the clocks run, and then for their
minimum lengths. Every ready output is 0 from the internal reset's assertion
until after its release. A neighbour may present a transfer in the first cycle
after a reset and must hold it until the ready output rises. ``presetn`` must
also reset the APB master, so that no access phase is in progress when it is
released. The effect of each reset alone is given in Interface, section
"Resets".

Test
----

.. list-table::
   :header-rows: 1
   :widths: 28 44 14 14

   * - port
     - chain
     - flops
     - inverts
   * - ``scan_in[0]``, ``scan_out[0]``
     - top, ``clk``
     - 1,453
     - yes
   * - ``scan_in[1]``, ``scan_out[1]``
     - top, ``clk``
     - 1,453
     - yes
   * - ``scan_in[2]``, ``scan_out[2]``
     - top, ``clk``
     - 1,452
     - no
   * - ``scan_in[3]``, ``scan_out[3]``
     - top, ``pclk``
     - 120
     - no
   * - ``scan_in[4+4p+i]``, ``scan_out[4+4p+i]``
     - chain ``i`` of partition ``p``, ``clk``
     - 2,293 for ``i`` = 0 to 2, 2,291 for ``i`` = 3
     - yes

The lengths and inversions were traced on the final netlists, and every chain
shifted through in simulation (own-checks-8). The kit's scan flop has only an
inverted output, so a chain of an odd number of flops inverts. The longest
chain takes 2,293 shift cycles, 22.9 us at 10 ns.

In ``shift`` ``scan_en`` and ``test_mode`` are 1, both clocks run at 10 ns,
every clock gate is open and the SRAM enables are held at 0, so shifting
neither reads nor writes a macro. The reset synchronizers have no bypass. Their
stages are scan flops, so in capture the internal resets come from the chains.
In functional operation ``scan_en``, ``test_mode`` and ``scan_in`` must be held
at 0.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal, and is
signed off at 0.63 V at the SS corner. The abstract shows the supply pins on
M7 to M9 where the straps end at the die edge. The chip feeds the block only
through bumps placed on its M9 mesh.

The bumps form one array at a pitch of 50 um, 29 columns by 4 rows, with
column ``i`` at x = 25 + 50 ``i`` um and row ``j`` at y = 25 + 50 ``j`` um. A
bump is ``VDD`` where ``i + j`` is even and ``VSS`` elsewhere, which gives 58
bumps a rail. The chip's bump map must place a bump of the right rail at each
of these positions. Sign-off feeds the block at four heights on each M9 strap
of the bump's own net under a 20 um pad (464 feed points a rail, listed in
``flow/pvc_top/bumps.toml``), so the drop figures below hold for pads of that
size or larger.

The static drop may be 3% per rail at 1.25 times full-load power, counted from
the bumps. Inside the block it is shared as 0.5% for the partition from its
supply pins and 1.9% for the top from the bumps to the partition pins, both at
full-load power. The sign-off limits of the two levels are 0.5% and 1.9%, on
the whole workload run's power. The drop in the package and in the chip's bump network comes
on top of these and is the chip's own. Sign-off takes the power of the
workload run over the whole run, with each partition at its own run's power.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - static drop
     - share
     - ``VDD``
     - ``VSS``
   * - partition, sign-off (pvc_part-signoff-9)
     - 0.5% (limit)
     - 0.16%
     - 0.20%
   * - top with the partitions loaded, sign-off (pvc_top-signoff-7)
     - 1.9% (limit)
     - 0.83%
     - 0.82%
   * - partition, full-load window (power-reports-7)
     - 0.5%
     - 0.28%
     - 0.27%
   * - top to the partition pins, full-load window (power-reports-7)
     - 1.9%
     - 0.67%
     - 0.65%
   * - worst partition and the top to it, full-load window (power-reports-7)
     - 2.4%
     - 0.94%
     - 0.92%
   * - the same at 1.25 times full-load power (power-reports-7)
     - 3%
     - 1.18%
     - 1.15%

Over the full-load window of the workload run at SS, the standard cells of the
whole block draw 72.7 mW (power-reports-7), 21.3 mW of it in the clock tree.
The idle run draws 6.8% of that, and the partial run, with two partitions
busy, 34.3%. The 48 SRAMs are counted
at 1.8 mW each, 86.4 mW at full load. Their typical-only view gives 155.5 mW,
so the SRAM figure is an estimate. ``make power-reports`` gives power by level
and partition and the drop per rail for each bench window, and beside each
drop the same figure with every SRAM at its view's power. At 1.25 times full
load that reads 1.56% on VDD and 1.52% on VSS (power-reports-7), within the
2.5% that the reports hold it to in a note. It is not judged, since the
requirements fix the 1.8 mW.

Views
-----

``make views`` writes the views of both levels from their final databases. The
chip needs those of ``pvc_top``. Those of ``pvc_part`` are the views that the
top reads, for work inside the block and for flat timing. Each file name holds
the level, and the corner or mode where there is one.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - view
     - files in ``build/views/pvc_top``
     - content
   * - GDS
     - ``pvc_top.gds``
     - the top merged with the partitions' GDS and the kit's cells; the SRAMs
       have no layout in the kit
   * - LEF
     - ``pvc_top.lef``
     - abstract with pins, supply pins and a full obstruction of M1 to M9
   * - Liberty
     - ``pvc_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the whole block, one session a corner, from the
       ``func`` constraints without the input driving cells
   * - netlist
     - ``pvc_top.v``
     - final Verilog with scan, port buffers and the partitions as instances
   * - SPEF
     - ``pvc_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extraction of the top's own nets, one for each corner
   * - SDC
     - ``pvc_top_func.sdc``, ``pvc_top_shift.sdc``
     - the constraints of each mode as read on the final layout, with every
       port delay bound to the register at the mean clock arrival
   * - spare map
     - ``pvc_top_spares.csv``
     - every spare cell of the top's own rows: instance, cell, lower-left
       corner in um and set (Specification, section "Spare cells")

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - corner
     - libraries
     - conditions
   * - SS
     - ASAP7 ``*_SS_nldm``
     - 0.63 V, 100 C; setup and hold
   * - TT
     - ASAP7 ``*_TT_nldm``
     - 0.70 V, 25 C
   * - FF
     - ASAP7 ``*_FF_nldm``
     - 0.77 V, 0 C; hold

The partition's views in ``build/views/pvc_part`` have the same names with
``pvc_part``. Its spare map gives the cells of one copy, in the partition's
own coordinates. Its SPEF is the extraction of its final stage, and its SDC files
are the sign-off sources, which take their port delays from the clock tree
through procedures of the sign-off command and so can be read only together
with them. ``make check-views`` compares the abstract and the timing views of
both levels with their final layouts: pin names, directions and bus widths,
the macro size against the die, and ``VDD`` and ``VSS``. It also times every
input and output arc of each Liberty view at SS and FF against the level's
flat netlists with their extraction, and fails where a view is more than
5 ps optimistic. The same bound holds for the partition's views inside the
top, timed under the top's own constraints against the flat hierarchy at every
partition pin. There both sides count the top's port delays from the same
register, the one that the top picks among its own registers, since the flat
hierarchy would otherwise pick one inside a partition. A pin with a path on
one side only passes only where the top leaves the pin open
(``rec_data[2:0]``, whose partition index the top puts in itself) or where the
partition's constraints take the check out (the hold of ``rst_n``).

The chip times the block through its Liberty views. The SDC serves for timing
the block flat inside the chip, where its reference pins take the instance
path of the block as a prefix.

Synthesis warnings
------------------

Read indices of the lane (SV-276)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis warns (SV-276) that two reads in ``rtl/pvc_lane.sv`` can pass the
end of their arrays at ``RB_DEPTH`` 24. No state reached after a reset does,
so the warning needs no action.

.. list-table::
   :header-rows: 1
   :widths: 18 10 30 14 28

   * - array
     - line
     - read
     - entries
     - index
   * - read-return buffer
     - 173
     - ``buffer[read_ptr]``
     - 23, ``[0:22]``
     - 5 bits, wraps after 22
   * - fetch queue
     - 221
     - ``item_queue[item_read_ptr]``
     - 24, ``[0:23]``
     - 5 bits, wraps after 23

The buffer array has ``RB_DEPTH - 1`` entries because the oldest beat waits
in a head register of its own, which brings the lane to ``RB_DEPTH`` beats in
all. Each index is 5 bits wide and can name entries up to 31, and synthesis
does not follow which values are reachable. The reset sets both indices to 0,
and otherwise they change only through the lane's wrap function, which gives 0
after the last entry and the next entry before it. An index in range therefore
stays in range whatever the inputs or the lane's clock gate do, and the bound
does not depend on ``rd_ready`` or on how full the arrays are.

``make prove-lane-index`` proves this by k-induction on ``pvc_lane`` alone
(``formal/lane_index.sby``, with the assertions bound in from
``formal/lane_index_check.sv``). Every input of the lane is free and no
assumption is made. ``rst`` may be asserted in any cycle, and ``gclk`` is
modelled as a clock of its own, independent of ``clk``, so every pattern of
the lane gate is covered. The assertions apply from the first ``gclk`` edge at
which ``rst`` is high, and their bounds are the declared sizes of the two
arrays. The proof passed with a base case of 108 steps, in 116 s
(lane-index-1). A clock cycle takes at least two steps, since ``clk`` and
``gclk`` are free.

``make prove-lane-index-bad`` runs the same job on two copies of the lane in
the build folder, each with one read index that counts on past its last entry
instead of wrapping. It passes only if each copy gives a counterexample on its
own assertion, and they came at steps 53 and 99 (lane-index-1). Because the
bounds come from the declarations, the job applies unchanged at any
``RB_DEPTH`` from 8 to 24, but it was run at 24 only. Neither target is part
of CI or ``make signoff``.

Known limits
------------

* The kit's extraction rules hold one model, so the SPEF of every corner is
  the same extraction. Interconnect corners are not covered.
* The SRAMs have a typical view only. Timing through them takes a 10% derate,
  and their power is an estimate at every corner.
* The Liberty views leave out path exceptions given with ``-to`` or
  ``-through``, so the model of ``scan_out`` in ``func`` is tighter than the
  block, where those outputs are not timed.
* The drop figures take the workload run's power and the sign-off command's
  resistances for M8 and M9. The layout has no metal fill, and the ASAP7 kit
  has no DRC deck beyond that of its flow.
* The record latency of 16 cycles holds without contention only. A codeword
  whose first beat comes near its slot's fill or completion may find the slot
  in either state, in the windows that Interface, section "Requests that
  meet", gives. While the partition's fill sink is backed up, a slot was seen
  FILLING 26 cycles after its last fill beat.
* The partition's own static drop over the full-load window is 0.29% on
  ``VDD`` and 0.30% on ``VSS`` (power-reports-10), within its 0.5% share, with
  strap pairs at the row ends beside the macros (pvc_part-grid-2).
* The top's drop in the power reports takes each partition as one load at its
  centre line and is an upper bound.
* Each level's Liberty view agrees with its flat netlists within 5 ps on every
  arc at SS and FF: the partition's within 0.0 ps and the top's within 0.6 ps
  (own-checks-11). The timing model leaves out a full adder's arc from its
  carry output to its sum, so the top's views give each adder's sum arcs their
  delay through the carry before the model is written. Without that the top's
  FF view gave ``rel_ready`` 5.9 ps more setup time than its flat netlists
  in the candidate of release 1.2 (own-checks-6). Inside the top, the
  partition's views agree with the flat hierarchy within 2.6 ps (SS) and
  1.6 ps (FF, own-checks-11), since the clock pin drives the root buffer under it and the
  port buffers are held at their pins (views-3).
  The top's port delays count from the register nearest the mean clock
  arrival, which is a top register when the top is timed with these views and
  may be a partition register when the hierarchy is timed flat. The two launch
  times differed by up to 9.1 ps in own-checks-5 (release 1.1), so the check
  holds the view side's register on both sides.
