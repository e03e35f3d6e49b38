Integration
===========

``pvc_top`` is delivered as one hardened block with its eight ``pvc_part``
partitions inside. It sits with its south edge towards the NAND channel
controllers, which drive ``rd_*``, and its north edge towards the write buffer
(``fill_*``, ``rel_*``), the command scheduler (``act_*``) and the record
consumer (``rec_*``). The APB and test ports enter on the west edge. Ports and
registers are defined in Interface, and the budgets and floorplan in the
Specification.

Views
-----

Make builds the views from a clean checkout of the repository with the
installed tools. Neither level is routed yet, so only the netlists and the
partition's abstract can be built so far. The table gives the target and file
of each view that exists, and the file that the top's sign-off configuration
expects for the others.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 38

   * - view
     - content
     - make target
     - output
   * - GDS
     - ``pvc_top`` with the partitions merged in, and ``pvc_part`` alone
     - none yet (not routed)
     - expected at build/pvc_part/final.gds and build/pvc_top/final.gds
   * - LEF
     - abstract of ``pvc_part``, from its placed database until it is routed
     - ``views``
     - build/pvc_part/views/pvc_part.lef
   * - LEF
     - abstract of ``pvc_top``
     - none yet (not routed)
     -
   * - Liberty
     - timing views of ``pvc_part`` at SS, TT and FF, each corner written
       separately
     - none yet (needs the routed and extracted partition)
     - expected at build/pvc_part/views/pvc_part_SS.lib, pvc_part_TT.lib and
       pvc_part_FF.lib
   * - netlist
     - synthesized Verilog of each level
     - ``synth``, ``top-synth``
     - build/pvc_part/synth/pvc_part.v, build/pvc_top/synth/pvc_top.v
   * - netlist
     - placed Verilog with scan and port buffers (the final netlist follows
       routing)
     - ``place``, ``top-place``
     - build/pvc_part/place.v, build/pvc_top/layout/place.v
   * - SPEF
     - extracted parasitics of each level and corner
     - none yet (not routed)
     -
   * - SDC
     - ``func`` and ``shift`` for each level
     - none (kept as sources)
     - constraints/pvc_part/func.sdc and shift.sdc, constraints/pvc_top/func.sdc
       and shift.sdc

The SDC files take their port delays from the mean clock arrival through a
procedure of the sign-off command, so they can be read only together with that
command's SDC procedures. A copy with the arrivals written out as numbers is
not made yet, since the arrivals exist only once the clock tree is built.

The Liberty views are to be written from constraints without the driving cells
of the ports, so that a port's driver is not counted into each arc. Flat
timing across both levels is checked from the netlists and SPEF of both levels.

Clocks and resets
-----------------

``clk`` must come from the same root as the channel controllers and the write
buffer. The block's tree brings it to every register 595 ps after the ``clk``
port at SS, within 100 ps, which is the insertion of those neighbours. The port
budgets hold only if the neighbours' registers see the clock at that mean
arrival. ``pclk`` (100 MHz) has no phase relation to ``clk``.

Both resets are active low and may be asserted and released at any time. The
minimum lengths, the internal delays and the effect of each reset alone are
given in Interface, section "Resets". A neighbour may present a transfer in the
first cycle after a reset and must hold it until the ready output rises.

Ports
-----

Each budget in the Specification, section "Interface budgets", is the part of
the cycle taken outside the block, counted from the mean clock arrival at the
registers. For an input it covers the source's clock-to-output and wire, and
for an output the wire and the setup time of the receiving register. The
budgets assume that each input is driven by ``BUFx4_ASAP7_75t_R`` or a stronger
cell and that each output drives 10 fF at most. Each port is buffered inside
the block.

The block uses M1 to M7 for signals and M8 and M9 for power, so no signal of
the chip can be routed across it.

Fill
----

The fill port is an AXI4-Stream with a registered ``fill_tready``. The top
keeps 16 credits for each partition. A beat leaves for its partition only while
that partition has a credit, and the partition returns one for each beat whose
buffer entry is free again. The stream is delivered in order, so a beat for a
partition without credit holds back the beats behind it. The partitions write
at one beat per cycle beside their busy lanes, so in normal operation
``fill_tready`` stays high and the stream runs at one beat per cycle.

The write buffer must send a packet of 192 beats with ``fill_tdest`` and
``fill_tuser`` constant, and only into a slot that is FREE, which is after reset
or after that slot's release. A packet of another length, or one into a slot
that is not FREE, is written and flagged as described in Interface, sections
"Fill packets" and "Slot states and completion". Firmware should read a slot
only after its fill has been accepted.

Actions and releases
--------------------

A slot's action, when it has one, is presented on ``act_*`` before its release
on ``rel_*``, and the two valids are never high together. The write buffer must
not refill a slot before its release transfer. The command scheduler and the
write buffer share one queue of completion entries, so ``act_ready`` held low
also holds back the releases of all partitions. Once a partition has eight
entries outstanding it receives no fill, and its lanes run out of slots to
verify. ``act_ready`` must therefore not be held low for long in normal
operation. The full rules are in Interface, section "Actions and releases".

Registers
---------

The register map, with byte addresses on a 12-bit APB address, is in
Interface, section "Configuration and status registers". The chip assigns the
base address.

Power
-----

The block has one supply, VDD and VSS, at 0.7 V nominal, and is signed off at
0.63 V at the SS corner. Its bumps lie on one array of 50 um pitch over the
block, with VDD and VSS alternating. The chip's bump map must place a bump of
the right rail at each of these positions, and the list of positions is written
by the top's flow. The static drop inside the block, from the bumps to the
cells, is budgeted in the Specification, section "Power".

The bumps form 29 columns and 4 rows, with the first bump 25 um from the die's
south and west edges and VDD where the column and row indices add up to an even
number and VSS elsewhere. Each rail has 58 bumps.

The power of the block at SS will come from sign-off on the routed levels with
the testbench's own activity: full load over the ``workload`` window, two
partitions busy in ``partial``, and ``idle``. None of these is measured yet,
because neither level is routed and no testbench run has yet given activity.
The only power figure so far is the load assumed for the top's grid analysis,
41.8 mW for each partition and 337 mW for the block (pvc_top-floorplan-1),
which is an estimate from the planned power density and not a measurement.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - port
     - use
   * - ``scan_en``
     - 1 while shifting
   * - ``test_mode``
     - 1 in test: clock gates open
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - chains of the top
   * - ``scan_in[4+4p+i]``, ``scan_out[4+4p+i]``
     - chain ``i`` of partition ``p``

Two modes are constrained. In ``func`` both test inputs are 0. In ``shift``
both are 1, ``clk`` and ``pclk`` run at 10 ns, every port has 3 ns each way,
``rst_n`` and ``presetn`` act directly, and the SRAM enables are held low.

Each partition's four chains hold 2,293, 2,293, 2,293 and 2,291 flops
(pvc_part-place-1). The top's own four chains are not stitched yet
(pvc_top-place-1), so their lengths are not known, and until they are,
``scan_out[3:0]`` is 0.

Known limits
------------

* The macro has a typical timing view only, so timing and power figures that
  involve the macros are estimates.
* Neither level is routed and no clock tree is built yet, so every timing
  figure so far is a placement estimate with ideal clocks.
* The record latency of 16 cycles holds without contention only.
* A codeword whose first beat arrives within 16 cycles of its slot's last fill
  beat or release may find the slot in either state (Interface, section
  "Requests that meet").
* The ASAP7 kit has no DRC deck beyond that of its flow.
* Sign-off items that are still open are listed in signoff/pending.
