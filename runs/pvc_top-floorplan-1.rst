pvc_top floorplan 1: sizes, channels and the bump grid
======================================================

The top was synthesized with the eight partitions as black boxes and then
floorplanned, given its power grid and its bump feed points with ``make
top-floorplan top-pdn top-bumps``. The floorplan script reads the partition's
size from whichever abstract it is given. A first pass used an abstract made
from the partition's ports and an assumed outline of 200 x 130 um (six 16.72 x
84 um SRAMs as three facing pairs and the logic at 53%), which gave a die of
1,650 x 200 um. The figures below are from the abstract that the partition flow
has since written, 174.528 x 149.850 um.

Synthesis
---------

The top's own logic came to 15,137 cells (4,453 registers, 2,368 um2), against
16,000 in the plan and the locked setting of 32,000. Layout adds a buffer at
every port that switches and the repeaters of the strip's long buses, so the
placed top holds 24,114 cells besides its taps, 9.4% of them SLVT.

Sizes
-----

The partitions stand in one row with their origins on a 0.432 um grid in x and
a 4.32 um grid in y. These are the smallest steps on which the partition's own
sites, M5 pin tracks and M6 supply straps fall on the top's.

The channels between partitions hold no cells and carry no top signal, because
read returns enter each partition from the port rows below it and everything
else from the strip above. They are therefore kept at the 5 um minimum that
separates the partitions' edge pins and obstructions. On the grid this is
5.184 um, for a partition pitch of 179.712 um and a row 1,432.512 um long.

The row and two side margins of at least 5 um need 1,442.5 um, which the 50 um
bump pitch rounds up to a die width of 1,450 um. The side margins come to
9.072 um at the west and 8.416 um at the east. Like the channels they hold no
rows, since the APB and test ports enter the west edge beside the strip.

Each of the 656 ``rd_*`` ports needs a buffer directly below its partition
pin. Sixteen rows hold these many times over. With the 1.08 um core margin and
a 1.08 um halo under the partitions, their origin snaps to y = 8.64 um, which
leaves 24 rows (6.48 um) between the die's south edge and the partitions. The
rows run the whole width of the die rather than stopping at the channels,
because rows under 14 um long beside a macro get no taps.

The busiest cut across the strip, beside the centre, carries about 350
horizontal wires: the fill beat to a half node (136), the record bus back
(130), the configuration bus (26), the queue, credit and fill-error lines
(about 20), the scan ports of four partitions (32), and the reset and clock
trunks. At half of the M4 and M6 tracks (36.5 tracks per um of height) these
need about 19 um, and 25 um is taken as the least strip height. Port rows,
partitions and 25 um of strip need 185.65 um, which the bump pitch rounds up to
a die height of 200 um. The strip is therefore 39.15 um high, and the die is
7.25 times wider than high.

.. list-table::
   :header-rows: 1

   * - item
     - size or place (um)
   * - die
     - 1,450 x 200, core 1.08 inside it
   * - partitions ``u_part0`` (west) to ``u_part7``
     - 174.528 x 149.850, at x = 9.072 + 179.712 k, y = 8.64, R0
   * - channels
     - 5.184, no rows
   * - side margins
     - 9.072 west, 8.416 east, no rows beside the partitions
   * - port rows
     - 24 rows, y = 1.08 to 7.56
   * - strip
     - 145 rows, y = 159.57 to 198.72
   * - taps
     - TAPCELL_ASAP7_75t_R every 25 um, 5,017 taps and 338 end caps

Pins
----

Each ``rd_*`` port sits on M5 at the south edge, at the x of the partition pin
that it feeds or is fed by. On the north edge the fill ports lie from 60 um to
6 um west of the centre and the record ports from 6 um to 60 um east of it,
with ``act_*``, ``rel_*``, ``clk`` and ``rst_n`` between them. The APB and test
ports are on M4 at the west edge, beside the strip. Pins are at least four
tracks apart.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - extent
   * - M1, M2
     - 0.018
     - every row
     - rails of the port rows and the strip
   * - M5 (vertical)
     - 0.12
     - 5.4
     - outside the partitions
   * - M6 (horizontal)
     - 0.288
     - 4.32
     - outside the partitions
   * - M7 (vertical)
     - 0.544
     - 10
     - whole die, joined to the partitions' M6 supply pins
   * - M8 (horizontal)
     - 1.6
     - 10
     - whole die
   * - M9 (vertical)
     - 1.6
     - 10
     - whole die, fed from the bumps

The abstract blocks M1 to M6 over each partition, so the M5 and M6 straps stop
at its edge and only M7 crosses it. Vias between M6 and M7 are spread to a cut
pitch of 0.078 um and those between M8 and M9 to 0.114 um, because the grid
generator's default arrays break the deck's cut spacing there. Both nets passed
the grid's connection check.

Bumps and feed points
---------------------

VDD and VSS bumps alternate as a checkerboard on one array at a 50 um pitch, 29
columns by 4 rows from half a pitch inside the die's south-west corner, with VDD
where column and row add up to an even number. Each rail has 58 bumps, one per
5,000 um2. ``flow/pvc_top/bumps.tcl`` finds the M9 straps of each bump's own net
under its 20 um pad and puts a feed point at four heights on each of them,
which gives 464 points per rail. It writes them as the power sources of the
sign-off configuration, which ``make top-bumps`` copies to
``flow/pvc_top/bumps.toml``, and as sources for the grid analysis. A bump whose
pad covers no strap of its net stops the script.

Static drop
-----------

The partitions have no power figures yet. Each was given 41.8 mW, the
1.6 W/mm2 over its outline that the specification's drop budget assumes, and
the top's cells their power at the default activity, 337 mW in all at SS
(0.63 V). The grid analysis of the placed top (``make top-ir``) fed from the
bumps gave:

.. list-table::
   :header-rows: 1

   * - feed points of each bump
     - VDD drop
     - VSS drop
   * - one, on one strap at the pad's centre
     - 1.76% (11.1 mV)
     - 1.60% (10.1 mV)
   * - four on each own-net M9 strap under the pad
     - 0.77% (4.9 mV)
     - 0.80% (5.1 mV)

With the whole pad as the feed the drop is about half of the top's 1.9% share.
The grid is kept at these widths rather than thinned, since the partitions'
real full-load power is not known yet and the sign-off check uses its own
resistances for M8 and M9.

Not checked
-----------

These figures are estimates. The partitions' power is the planning density,
not their own run's, the top's activity is a default rather than the bench's
workload, and the resistances of M8 and M9 are the extraction rules' values set
for the analysis. The sign-off ``ir`` check has not run, since the top is not
routed. The deck's via spacing rules have not been run on the grid.
