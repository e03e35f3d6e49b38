pvc_top clock 2: the fill inputs' setup at sign-off
===================================================

With the partition of pvc_part-clock-2, the grid of pvc_top-grid-1 and the
spare sets of spares-1, the top's flow ended at +7.6 ps of setup and +20.7 ps
of hold, but a timing-only sign-off run of that layout failed setup at SS:

::

  FAIL  slack        35 of 36 items passed, 256 s
        fail setup/func/SS: -0.003817 ns (at least 0), fill_tdata[0] to u_fill_dist.port_beat[0]$_DFF_P_/D; 9 of 11276 endpoints miss, by 0.02313 ns in all

The flow's own report gave the same path +11.7 ps. Both count the input
budget of 450 ps from the register whose arrival lies nearest the mean, but
sign-off picked ``u_regs.relocate[141]`` (622.6 ps at SS) and the flow's timer
``u_fill_dist.g_half[0].beat[10]`` (607.4 ps), so sign-off's figure is about
15 ps lower. The path itself is that of release 1.1: the port register is
clocked about 78 ps before the reference at SS, and hold at FF, counted from
a minimum input delay of 0, takes a chain of hold buffers. Release 1.1 had
seven on the worst of these paths (+13.0 ps at sign-off), this layout eight.

The ECO stage's hold repair on the extracted layout keeps a given setup slack.
Each value was built from the floorplan of the top on the same partition and
judged by ``signoff run --only slack,clocks``:

.. list-table::
   :header-rows: 1

   * - setup slack kept by hold repair
     - flow setup, hold
     - sign-off setup (worst path)
     - sign-off hold
   * - 12 ps (release 1.1)
     - +7.6, +20.7 ps
     - -3.8 ps (``fill_tdata[0]``)
     - not read
   * - 20 ps
     - +7.6, +20.6 ps
     - +2.2 ps (``fill_tdata[8]``)
     - +21.4 ps
   * - 25 ps
     - +7.6, +20.0 ps
     - +7.7 ps (``fill_tdest[1]``)
     - +21.4 ps
   * - 30 ps (chosen)
     - +7.6, +9.6 ps
     - +11.0 ps (``fill_tdest[0]``)
     - +21.4 ps
   * - 35 ps
     - +7.6, +9.6 ps
     - +11.6 ps (``fill_tdata[37]``)
     - +21.4 ps

The flow's setup figure of +7.6 ps is ``rd_ready[9]`` from ``u_part4``, which
sign-off reads higher. At 30 ps the flow's hold figure falls to +9.6 ps on
``rec_tready`` into the record merge, which sign-off reads above +21.4 ps.
Flat timing of the hierarchy with the 25 ps layout gave +10.2 ps of setup and
+12.3 ps of hold.
