pvc_top route 1: the strip's horizontal layers and buffers over the partitions
==============================================================================

The top was taken from clock tree 1 through global routing, repair on the
global routes, fill, detailed routing, one round of repair on the extracted
layout and the final database with ``make top-final``, and merged with the
kit's cell layouts and the partition's GDS with ``make top-gds``. Signals and
clocks are routed on M2 to M7. The partition's abstract blocks M1 to M6 over
each partition, so only M7 crosses them, and M8 and M9 carry the supply grid
alone.

.. image:: pvc_top-route-1.png

Global routing
--------------

The strip has only M2, M4 and M6 for horizontal wires, and these were full
beside the centre, in columns at x = 675 um and 526 um where the record and
fill buses meet the partition pins. With the partition's adjustment of 0.25
and a placement density of 0.6 the global routes overflowed on 3,767 gcell
edges. A density of 0.35 with routability-driven placement spreads the strip's
cells, and an adjustment of 0 on every layer gives the router the whole
capacity. Global routing then ends without overflow:

.. code-block:: text

   Total         21145507       1763097            8.34%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (985.0, 156.2) (987.2, 158.5) um: 114% of what
   detailed routing can fill; 0.1% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - placement density
     - adjustment
     - overflowing gcell edges
   * - 0.6
     - 0.25
     - 3,767
   * - 0.6
     - 0.10
     - 260
   * - 0.35
     - 0.10
     - 54
   * - 0.25
     - 0.10
     - 10
   * - 0.35
     - 0.05
     - 15
   * - 0.35
     - 0
     - 0

A density of 0.25 left 10 edges but lost 11,000 ps of TNS after the clock
tree, so 0.35 was kept.

Wires over the partitions
-------------------------

In the first routing the repair on the global routes inserted 9,286 buffers
into 9,102 nets. The layout tool buffers nets into and over hardened blocks
against crosstalk, which no limit asks for. With the port rows blocked, the
buffers on read-return nets were legalized into the strip, so those nets ran
from their ports over the partitions on M7 and back. Detailed routing stopped
with shorts on M7 over the partitions and extraction refused the layout:

.. code-block:: text

   Violations left: 9 Short on M7.
     1 at ( 72.70 8.50 ) - ( 72.74 157.55 ): more nets than tracks
   [WARNING RCX-0572] Net rd_data[293] touches metal of another net.
   [ERROR RCX-0577] 18 faults of the layout; no parasitics are kept.

That buffering is now turned off through the tool's hook
(``repair_to_limits_only``), and the port rows are cleared of strip logic after
each legalization instead of blocked. Repair on the global routes then added
22 buffers, and detailed routing ended with no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (layout tool, extracted)
     - routed
     - after the ECO round
   * - worst setup slack, SS (ps)
     - -285.9
     - -285.9
   * - total negative setup slack (ps)
     - -568.5
     - -319.7
   * - worst hold slack, SS and FF (ps)
     - +11.8
     - +11.6
   * - router violations
     - 0
     - 0
   * - top registers, mean arrival at SS (ps)
     - 534.3
     - 534.1
   * - partition ``clk`` pins at SS (ps)
     - 283.1 to 328.6
     - 283.1 to 328.6

The ECO round inserted 2,042 hold buffers, mostly on the read returns between
their port buffers and the partition pins, and routed 4,181 nets again. After
it only five endpoints fail setup: the core gate enable (-285.9 ps, run record
clock tree 1) and four ``fill_tdata`` inputs into ``u_fill_dist.port_beat``
(-15.7 ps at worst). The final layout holds 34,303 cells besides fill and taps,
7,585 of them hold buffers.

Extraction puts the top's registers at 534 ps, 61 ps below the 595 ps that the
pad was set to on placement estimates, and the partition registers at about
563 to 609 ps. Every register of the hierarchy is within the 100 ps window
around 595 ps, but the pad should be set on routed figures.

Not checked
-----------

The fill step places filler and decap cells only, and no metal fill. The
chains were not shifted in simulation.
