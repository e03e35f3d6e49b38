pvc_top grid 1: the top's drop to the partitions with the SRAM view's power
============================================================================

With every active SRAM at its view's 3.24 mW, release 1.1 dropped 2.88% on
VDD and 2.74% on VSS at 1.25 times full load (power-reports-5), against a
target of 2.5% per rail for that case. The partition's own part was 2.45 mV;
the top's part from the bumps to ``u_part7`` was 15.68 mV. The judged figures
with 1.8 mW per SRAM were 2.13% and 2.02%.

Drop map
--------

The 1.1 top was solved again on its final DEF with the loads of
power-reports-5 (workload window, view power, 1.25 times), which gave the same
15.675 mV to ``u_part7`` on VDD and 15.258 mV to ``u_part2`` on VSS. The
solver's drop over each layer and its via currents were then read out. The
solver takes a partition's current in at the middle of each of its 28 M6
supply pins, on the partition's centre line. For ``u_part7`` on VDD:

::

  M8 and M9 on the centre line (x = 1354.3)     9.38 mV
  M7 straps beside it (x = 1348.08, 1358.08)   10.56 mV
  M6 pin middles                               15.67 mV
  V6 current into u_part7's pins: 41 of 57 mA through the two M7 straps nearest the centre line

M8 rose from 0.1 mV at the bump column (x = 1325) to 9.4 mV at the centre line
29 um east. M8 is the only layer that carries current east and west over a
partition, since M7 and M9 run north and south. The other 5.1 mV lay in the M6
pins between the nearest M7 straps, 3.8 and 6.2 um away, and the centre line.
Every partition showed the same split. The spread between copies (11.2 to
15.7 mV) followed the distance of each centre line from the nearest column of
VDD bumps.

Attempts
--------

Each grid was built by the grid generator on the 1.1 layout, with the 1.1
grid's straps and supply pins removed, and solved with the same loads and feed
points. The 1.1 grid rebuilt so read 15.666 mV. Figures are the top's drop to
the worst partition and the top's own worst cell, at 1.25 times full load with
the view's power.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD to partition
     - VSS to partition
     - top's cells, VDD
   * - release 1.1: M7 0.544 um at 10 um, M8 and M9 1.6 um at 10 um
     - 15.675 mV (``u_part7``)
     - 15.258 mV (``u_part2``)
     - 8.557 mV
   * - 1: M8 2.0 um at 6 um
     - 12.274 mV (``u_part7``)
     - not solved
     - 5.419 mV
   * - 2: as 1, and an M7 pair astride each centre line at 4.992 um
     - 7.547 mV (``u_part0``)
     - not solved
     - 5.264 mV
   * - 2, M8 at 6.08 um
     - 7.569 mV (``u_part0``)
     - 7.523 mV (``u_part2``)
     - 5.297 mV
   * - 2, M8 at 6.08 um, M7 pairs 2.1 um off the centre lines
     - 9.377 mV (``u_part0``)
     - not solved
     - 5.403 mV
   * - 3: as 2, M8 and M9 1.5 um at 5 um
     - 6.689 mV (``u_part0``)
     - not solved
     - 4.657 mV
   * - adopted: M8 2.0 um at 6.08 um, M7 pairs astride each centre line at 9.984 um
     - 8.138 mV (``u_part5``)
     - 7.878 mV (``u_part2``)
     - 5.447 mV

The wider M8 took off a fifth of the top's part. M7 pairs at a pitch that
divides the partition pitch (179.712 um) give every partition the same straps;
with a pair 0.384 um either side of the centre line the M6 run nearly
vanishes. Off the centre line by 2.1 um the pairs still read 9.4 mV, so the
target does not rest on the alignment alone. Grid 3 was not kept: a denser M9
puts twice as many straps under each bump's pad and so doubles the feed points,
and it gained under 1 mV.

The flow was first run to its final stage with grid 2 (M7 pairs at 4.992 um).
M7 lost 16% of its routing resource, placement and repair came out differently,
and the flow's final report missed setup by 23.4 ps at SS on ``rec_tready`` to
the record merge root's tail registers, through a BUFx2 driving an INVx13. It
was not run further. The adopted grid keeps a pair every 9.984 um, as dense on
M7 as in 1.1.

Adopted layout
--------------

``make top-final`` from the floorplan of release 1.1 with the adopted grid:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this layout
   * - global routing, M7 resource and usage
     - 6,763,448, 0.42%
     - 6,793,634, 0.44%
   * - global routing overflow, router violations
     - 0, 0
     - 0, 0
   * - flow's final setup, SS
     - +10.2 ps
     - +19.2 ps
   * - flow's final hold, FF
     - +11.6 ps
     - +19.5 ps
   * - top to worst partition, VDD, view power, 1.25 times
     - 15.675 mV
     - 8.129 mV (``u_part5``)
   * - top to worst partition, VSS, view power, 1.25 times
     - 15.258 mV
     - 7.865 mV (``u_part2``)
   * - worst sum with the partition's own drop, view power
     - 18.122 mV, 2.88% (VDD)
     - 10.585 mV, 1.68% (VDD)
   * - top's own cells, view power
     - 8.638 mV (VSS)
     - 5.338 mV (VDD)
   * - worst sum at 1.8 mW per SRAM, judged
     - 13.446 mV, 2.13% (VDD)
     - 8.167 mV, 1.30% (VDD)
   * - split at 1.8 mW, partition and top
     - 0.39% and 1.75%
     - 0.39% and 0.91%

The drops of the new layout were solved with the loads of power-reports-5.
Repair renamed 6,912 of the top's cells, whose 3.5 mW are missing from the
load (299.2 of 302.6 mW), so the top's own figure is low by about that share.
The partition's own drop is that of release 1.1, since the partition did not
change.

With the view's power the worst sum is 1.68% on VDD (``u_part5``, 2.456 mV of
its own and 8.129 mV from the top) and 1.57% on VSS (``u_part2``, 2.002 and
7.865 mV), under the 2.5% target. The top's own cells read 0.85% and 0.83%.

Sign-off on this layout:

::

  signoff run signoff/pvc_top.toml --only grid,ir,routing,placement,macros --out build/signoff/grid-top
  PASS  placement    4 of 4 items passed, 72 s
  PASS  grid         7 of 7 items passed, 430 s
  PASS  macros       7 of 7 items passed, 496 s
  PASS  routing      5 of 5 items passed, 684 s
  PASS  ir           2 of 2 items passed, 913 s
  ir_drop_pct 0.612 (release 1.1: 0.630)

  signoff run signoff/pvc_top.toml --only slack,clocks,electrical --out build/signoff/grid-top-timing
  PASS  electrical   13 of 13 items passed, 190 s
  PASS  slack        36 of 36 items passed, 190 s
  PASS  clocks       16 of 16 items passed, 895 s
  func SS setup +18.6 ps (release 1.1: +11.0), func FF hold +12.2 ps (release 1.1: +21.0)

``make port-budgets`` on that run gives a positive slack for every interface;
the least are fill input setup at SS, +18.6 ps (release 1.1: +11.0), and fill
input hold at FF, +12.2 ps.

Not run
-------

The power reports were not rerun on the new layout, so the figures above use
release 1.1's activity and power with the new grid. The top's DRC, LVS, flat
timing across the hierarchy and the own checks were not run. The M8 straps
now stand at the layer's maximum width with 1.04 um between VDD and VSS, which
only DRC will confirm.
