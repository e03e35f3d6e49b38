pvc_part grid 1: strap pairs at the row ends beside the macros
==============================================================

In power-reports-2 the partition's static drop at full load was 0.48% on VDD
and 0.51% on VSS, so the VSS share of 0.5% was missed. The drop map at 1.25
times full load peaked at the west row ends of bank 1's channel:

.. code-block:: text

   VSS 4.006 mV  clockgate$_606             M1 (77.895, 59.40)
   VSS 4.006 mV  FILLER_217_1421            M1 (77.841, 59.40)
   VSS 4.002 mV  PHY_EDGE_ROW_218_4_Left    M1 (77.328, 59.40)
   VSS 3.935 mV  clkbuf_0__10547_           M1 (78.462, 59.40)
   VSS 3.532 mV  clkbuf_g_bank_1_..._u_mem  M1 (77.895, 120.96)

Cause
-----

The M5 straps repeat every 5.4 um from the core's west edge, while the rows of
the macro band end at the keep-outs, whose positions follow the macro pairs
(57.44 um). At the west end of bank 1's channel the nearest pair (VSS at
76.98 um, VDD at 77.17 um) lies over the keep-out and ends 0.04 um short of the
rows, which start at 77.274 um. Those row ends reach their first M2 to M5 via
at 82.38 um, through 5.1 um of 18 nm M1 and M2 rail. The drop at each row end
follows that distance:

.. list-table:: Row ends of the macro band, workload at 1.25 times (u_part2)
   :header-rows: 1

   * - row end
     - rail to the first via (um)
     - worst VDD (mV)
     - worst VSS (mV)
   * - bank 1, west (77.27)
     - 5.05
     - 3.80
     - 4.01
   * - bank 1, east (97.20)
     - 3.77
     - 3.22
     - 2.97
   * - bank 0, west (19.82)
     - 3.10
     - 2.74
     - 2.64
   * - bank 2, east (154.66)
     - 1.82
     - 1.76
     - 1.57
   * - bank 2, west (134.73)
     - 1.59
     - 1.57
     - 1.40
   * - bank 0, east (39.80)
     - 0.37
     - 1.11
     - 1.09

Fix
---

The grid script now finds the row ends beside the macros from the cut rows.
Where the nearest regular M5 pair lies more than a quarter of the strap pitch
(1.35 um) inside a row end, it adds a VSS and VDD pair of the regular width and
spacing, 0.2 um inside the row end. M5 blockages outside the macro band, which
are removed once the grid is built, keep these pairs to the band's rows (35.1
to 123.4 um). Five of the six row ends get a pair; the east end of bank 0's
channel already has one 0.37 um away.

The floorplan DEF keeps its pins, components, rows, tracks and blockages. Each
added strap has 164 via stacks from M2 to M5 and 16 vias to M6, and its nearest
regular strap is 0.24 um away. The grid generator gave the same 109
warnings as before, all for M4 to M5 vias at the macros' pins.

Measurement
-----------

The drop was solved with the project's drop script on the full-load loads of
power-reports-2, for both layouts read from their DEF. The old layout gives the
figures of power-reports-2 again. After the re-layout, 774 of the 31,992 loaded
instances of each copy (hold and repair buffers, 0.6% of its power, at most
2.5 uW each) are no longer in the netlist. The power of each was given to the
loaded instance nearest to its old position, so every copy keeps its total
power. Cells that repair resized keep their old power.

.. list-table:: Partition's static drop from its M6 pins, worst copy
   :header-rows: 1

   * - load
     - rail
     - before
     - after
   * - full load
     - VDD
     - 3.043 mV, 0.48%
     - 1.952 mV, 0.31%
   * - full load
     - VSS
     - 3.205 mV, 0.51%
     - 1.631 mV, 0.26%
   * - 1.25 times full load
     - VDD
     - 3.803 mV, 0.60%
     - 2.440 mV, 0.39%
   * - 1.25 times full load
     - VSS
     - 4.006 mV, 0.64%
     - 2.038 mV, 0.32%

The worst drop now lies at clock buffers inside the bands, and the row ends
beside the macros read 0.5 to 1.3 mV at 1.25 times. With the top's drop to each
partition's pins from power-reports-2, which this change leaves as it was, the
hierarchy reads 10.73 mV (1.70%) on VDD and 10.20 mV (1.62%) on VSS at full
load, and 2.13% and 2.02% at 1.25 times.

Layout
------

The partition was taken from the floorplan through GDS (``make gds``).
Placement came out the same, and the clock tree nearly so (5 of its 1,494
buffers and gates differ). Repair after the tree then inserted and sized
cells a little differently, which accounts for the changed instances above.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup, SS, flow timer (ps)
     - +26.5
     - +27.8
   * - setup, FF, flow timer (ps)
     - +172.4
     - +165.5
   * - hold, SS, flow timer (ps)
     - +34.3
     - +32.4
   * - hold, FF, flow timer (ps)
     - +16.4
     - +16.6
   * - M5 global routing resources
     - 642,980
     - 636,730
   * - global routing overflow, first routes
     - 4,312 gcell edges
     - 3,957 gcell edges
   * - global routing overflow, final
     - 0
     - 0
   * - detailed routing violations
     - 0
     - 0
   * - wire length (um)
     - 322,235
     - 318,851
   * - design area (um2)
     - 14,395
     - 14,400

Sign-off
--------

``signoff run signoff/pvc_part.toml -j 4 --only ir,slack,routing,grid,drc``
passed every check it ran:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 160 s
   PASS  slack        36 of 36 items passed, 491 s
   PASS  routing      5 of 5 items passed, 875 s
   PASS  ir           2 of 2 items passed, 1174 s
   PASS  drc          3 of 3 items passed, 1307 s
   figures: wire_length_um=3.1885e+05 period_ns=0.8333 setup_slack_ns=0.03317 hold_slack_ns=0.0157

.. list-table:: Against the partition's last whole sign-off (pvc_part-signoff-4)
   :header-rows: 1

   * - item
     - pvc_part-signoff-4
     - this run
   * - ir, VDD
     - 0.212%, at the bank 1 row end (77.9, 121)
     - 0.149%, at clkbuf_3_0_0_clk (84.2, 112.6)
   * - ir, VSS
     - 0.199%, at the bank 1 row end (77.9, 121)
     - 0.151%, at clkbuf_3_0_0_clk (84.2, 112.9)
   * - setup, func SS (ps)
     - +44.7
     - +33.2, ``rec_ready`` to ``clockgate$_64/ENA``
   * - setup, func FF (ps)
     - +177.5
     - +169.1
   * - hold, func SS (ps)
     - +35.0
     - +33.3
   * - hold, func FF (ps)
     - +16.4
     - +15.7
   * - routing opens, shorts, violations
     - 0, 0, 0
     - 0, 0, 0
   * - DRC violations judged
     - 0
     - 0
   * - DRC markers in the stock rules
     - 21,674
     - 23,146

Sign-off's ``ir`` check takes the whole run's average power, not the full-load
window, so it reads lower than the table above. The stock-rule markers grew at
the new via stacks (1,130 more V4.M5.AUX.2 and 565 more V2.M3.AUX.2 within the
added straps' x range), the same classes that the regular grid's via stacks
already show and that stock blocks break too. Setup at SS lost 11.5 ps on an
input path to a clock gate enable, whose cells the repair after the tree
placed differently, and it still passes by 33 ps.

Not run here: the partition's views and the other sign-off checks, the top
with the new partition, and ``make power-reports`` on a new hierarchy. The
hierarchy figures above therefore take the top's drop from power-reports-2.

Outcome
-------

The top was then rebuilt on this partition's views. Its clock tree came out
with the top's own registers at a mean arrival of 542.2 ps against the
hierarchy's 567.0 ps at SS (569.5 and 572.6 ps on the signed-off layouts), so
the port budgets that the top's flow and sign-off count from its own
registers lay 25 ps before those of the flat hierarchy. The flat timing check
then missed setup by 11.3 ps on read-return and fill port paths
(``rd_data[249]`` to ``u_part3``'s lane input register, ``fill_tdata[6]`` to
the fill port register), and the top's timing view read 5.5 ps optimistic at
``fill_tdata[67]``. The strap pairs were taken out again for release 1.0, and
the specification's power section gives the partition 0.55% of the 2.4% and
the top 1.85%. Bringing the top's own registers to the hierarchy's mean
arrival in its clock tree step is the work that the pairs wait for.
