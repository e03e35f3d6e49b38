pvc_top placement 1: tree nodes over the channels
=================================================

The top was placed with ``make top-place`` on the floorplan of
pvc_top-floorplan-1: port buffers, timing-driven global placement with the tree
nodes held in regions, design repair, two rounds of timing repair, and
legalization. It was timed at SS with ideal clocks, the locked uncertainty and
5% OCV on cells and nets. The eight partitions are placed from the abstract
that the partition flow wrote, which has no timing view yet.

.. image:: pvc_top-place-1.png

Nodes drawn to the centre
-------------------------

Placed by wirelength and timing alone, the record, fill, queue and
configuration trees collapsed towards the strip's centre. The record merge's
pair node 0, which belongs over the channel between ``u_part0`` and
``u_part1`` (x = 209 um on that die), was placed at x = 502 um over
``u_part2``, and its half nodes at 727 um and 978 um instead of the quarter
points (414 um and 1,235 um). Timing still closed after repair, but the wires
from the outer partitions to their nodes ran up to 400 um, and nothing held
the structure that keeps every register-to-register wire within a quarter of
the block.

The placement script now puts the registers of each tree node into a region
40 um wide over its channel: pair nodes between partitions 2k and 2k+1, half
nodes between partitions 1 and 2 and between 5 and 6. The nodes are found by
their register names, and vectors that synthesis flattened (``pair_beat``,
``cfg_pair_data`` and the like) are split evenly over the nodes by bit index.
Partition credits and fill errors take their first register at the half node.

Regions held through repair
---------------------------

With the regions kept until legalization, the worst path grew to -3,416 ps.
Timing repair puts new buffers into the group of the net's driver, and the
legalizer then pulled a buffer of the 870 um path from pair node 3 to the
register file back into the node's region (717 um of displacement), leaving a
129 fF net with a 1 ns slew:

.. code-block:: text

   Startpoint: u_regs.fill_error_near[7]$_DFF_P_
   Endpoint: u_regs.fill_error_event[7]$_DFF_P_
     2  129.20 1062.71 1554.48 2077.92 v rebuffer3538/Y (INVx4_ASAP7_75t_SL)
                               4201.49   data arrival time
                               -3416.04   slack (VIOLATED)

The regions are now removed after global placement, so they steer the first
placement only.

Centre and reset
----------------

Without a region of its own the record root spread over 445 um of the centre.
One 100 um region for all the centre logic still left the 128-bit enables from
``rec_tready`` 288 ps late. The centre is now split into regions:

* the fill port register and queue in the top 30 um of the strip, up to 60 um
  west of the centre, beside the fill ports;
* the record root likewise east of the centre, beside the record ports;
* the action queue, the register file and the bridge's ``clk`` side in a
  100 um band at the centre;
* the bridge's ``pclk`` side 60 um wide at the west edge, beside the APB ports.

The reset synchronizer sits between the fill and record ports, because
``fill_tready`` and the other ready outputs are forced low straight from its
output.

Port buffers
------------

``buffer_ports`` passes over inputs whose only loads are partition pins while
the partition has no timing view, which left the 640 read-return inputs and
the 32 partition scan inputs without a buffer. The script adds one to each,
keeps it from repair, and moves it to its port after global placement. All 656
read-return buffers are in the port rows below their partitions, and the scan
input buffers stand at the west edge. The scan inputs are freed from their
case analysis for the layout run, so that repair also repeats their long nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - partition abstract
     - placement of the tree nodes
     - WNS (ps)
     - TNS (ps)
   * - assumed, 200 x 130 um
     - free, no timing repair
     - -307.6
     - -38,256
   * - assumed
     - free, one round of repair
     - +23.0
     - 0
   * - assumed
     - regions kept through repair
     - -3,416.0
     - -41,923
   * - assumed
     - regions for global placement only
     - -170.1
     - -9,415
   * - assumed
     - centre regions added
     - -143.8
     - -767
   * - assumed
     - two rounds of repair
     - +28.3
     - 0
   * - partition flow's, 174.528 x 149.850 um
     - pclk region, buffers at their ports
     - +13.3
     - 0

The last run has a worst hold slack of +6.1 ps and 24,114 cells besides taps
(9.4% SLVT). Its worst path is ``rel_ready`` into the action queue's counter
(380 ps of the 833.3 ps period outside, then a chain of full adders). ``signoff run
--early`` on the placed DEF passed lock, placement (taps, for all 24,114
cells), constrained, exceptions and sdc.

Reset paths
-----------

The next paths start at ``rst_n``. Synthesis builds the reset bypass of
``pvc_rst_sync`` as an OA222 with a consensus term, so in func mode, with
``test_mode`` at 0, the timer still sees an arc from ``rst_n`` to the
synchronized reset. The port's 833 ps bound then covers the whole reset tree,
with +15.2 ps to spare at ``fill_tready``. The arc cannot switch the reset,
but it holds the reset tree to the bound until the bypass is a kept mux cell.

Not checked
-----------

Nothing that passes a partition pin is timed, since the partition has no
Liberty yet: the 656 read-return ports, the fill, record, configuration,
release, credit and fill-error nets between the strip and the partitions, and
the enable of the top's clock gate from partition outputs. The 40 slew
violations in the electrical report are all on nets driven by partition
outputs, whose drive the abstract does not give. The clock tree is not built,
so the port budgets are taken against ideal clocks and hold is not final.
Shift mode was not timed in the layout run. The top's own four scan chains are
not stitched. Nothing was routed.
