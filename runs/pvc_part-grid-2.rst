pvc_part grid 2: the row-end strap pairs in the release layout
===============================================================

The strap pairs of pvc_part-grid-1 are back in the partition's grid: where
the nearest regular M5 pair lies more than a quarter of the strap pitch
inside a row end beside a macro, a VSS and VDD pair of the regular width and
spacing is placed 0.2 um inside that row end, over the rows of the macro band
only. The grid script finds the row ends from the cut rows, as in the trial.
Its log for the release layout:

::

  pdn: strap pair at the west row end x 19.818, 3.102 um from the nearest regular pair, band y 35.100 to 123.390
  pdn: strap pair at the west row end x 77.274, 5.046 um from the nearest regular pair, band y 35.100 to 123.390
  pdn: strap pair at the east row end x 97.200, 3.768 um from the nearest regular pair, band y 35.100 to 123.390
  pdn: strap pair at the west row end x 134.730, 1.590 um from the nearest regular pair, band y 35.100 to 123.390
  pdn: strap pair at the east row end x 154.656, 1.824 um from the nearest regular pair, band y 35.100 to 123.390

They were taken out for release 1.0 only because the top, rebuilt on the
changed partition, came out unbalanced. The top's tree now follows the
partition that was built in the same run (pvc_top-clock-1), so the pairs stay.
The specification's split goes back to 0.5% for the partition and 1.9% for
the top.

Drop map
--------

The drop is solved by ``make power-reports`` on the full-load window of the
workload run at SS, for each partition copy from its M6 pins. Release 1.0
from power-reports-4, release 1.1 from power-reports-5; worst copy at 1.25
times full load.

::

  release 1.0, u_part2
   VDD 3.803 mV  clockgate$_606                   M1 (77.895, 59.67)
   VDD 3.799 mV  PHY_EDGE_ROW_218_4_Left_1654     M1 (77.328, 59.67)
   VDD 3.775 mV  clkbuf_g_bank_1_u_bank_g_macro_0_u_sram_u_mem M1 (77.895, 121.23)
   VSS 4.006 mV  FILLER_217_1419                  M1 (77.760, 59.40)
   VSS 4.006 mV  clockgate$_606                   M1 (77.895, 59.40)
   VSS 4.002 mV  PHY_EDGE_ROW_217_4_Left_1653     M1 (77.328, 59.40)

  release 1.1, u_part4
   VDD 2.457 mV  clkbuf_leaf_5__09940_            M1 (30.942, 88.83)
   VDD 2.379 mV  FILLER_327_547                   M1 (30.645, 88.83)
   VDD 2.314 mV  _28806_                          M1 (31.050, 88.83)
   VSS 2.003 mV  clkbuf_leaf_15__09940_           M1 (79.488, 49.14)
   VSS 1.907 mV  clkbuf_leaf_17__09940_           M1 (88.992, 31.86)
   VSS 1.884 mV  clkbuf_leaf_11__09940_           M1 (52.056, 9.18)

In release 1.0 the drop peaked at the west row end of bank 1's channel
(x = 77.3 um), 5.1 um of rail from its first via. With the pair there, the
worst points are clock leaf buffers inside the bands, as in the trial.

.. list-table:: Partition's static drop from its M6 pins, worst copy
   :header-rows: 1

   * - load
     - rail
     - release 1.0 (power-reports-4)
     - release 1.1 (power-reports-5)
   * - full load
     - VDD
     - 3.043 mV, 0.48%
     - 1.965 mV, 0.31%
   * - full load
     - VSS
     - 3.205 mV, 0.51%
     - 1.603 mV, 0.25%
   * - 1.25 times full load
     - VDD
     - 3.803 mV, 0.60%
     - 2.457 mV, 0.39%
   * - 1.25 times full load
     - VSS
     - 4.006 mV, 0.64%
     - 2.003 mV, 0.32%

Sign-off's partition ``ir`` check, which takes the whole run's average power,
reads 0.180% on VDD and 0.194% on VSS (pvc_part-signoff-6), against 0.212%
and 0.199% in release 1.0 (pvc_part-signoff-5). Its VSS worst now lies at the
root clock buffer in the top row, which moved there under the clock pin
(views-3).
