pvc_top clock 4: the trunk's hops and the hierarchy's insertion
===============================================================

Trial 1 of release 1.4 (release-1.4-trial-1) missed the Specification's
595 ps of clock insertion from the top's root: the hierarchy's registers
came 609.1 ps from ``clk`` at SS. The partition's own insertion had grown by
about 11 ps with its new netlist, but most of the miss lay in the top's tree.
On the placement's estimate after the tree was built, the clock path from
the port to ``u_part0/clk`` read (load in fF, slew and delay in ps):

::

  release 1.2's top                                  trial 1
  clk (in)            0.7  13.7   1.6                clk (in)            11.8  55.0  21.0
  clock_pad (BUFx4)   6.2  27.7  35.2                clkbuf_0 (BUFx16f)  52.6  49.4  50.5
  clkbuf_0 (BUFx16f) 29.4  33.4  34.6                clkbuf_1_0_0        30.2  31.1  60.6
  clkbuf_1_0_0       18.9  25.6  36.4                clkbuf_2_0_0        41.7  54.4  72.6
  clkbuf_2_0_0       18.2  25.5  41.3                clkbuf_3_0__f       56.0  69.3  60.2
  clkbuf_3_0_0       16.3  25.1  39.9                clkbuf_leaf_0        7.0  17.9  67.2
  clkbuf_4_0_0       14.2  21.7  33.8                u_part0/clk at 327.6 ps
  clkbuf_5_0__f      45.5  57.1  40.9
  clkbuf_leaf_0      11.0  19.5  56.4
  u_part0/clk at 320.1 ps

The tree builder spanned the trunk along the strip in fewer, longer hops:
its first three levels stood 123, 176 and 123 um apart (release 1.2's about
100 um), each BUFx12f drove 40 to 56 fF, and a stage took 60 to 73 ps
against 34 to 45 ps. The shortest path of the tree, to the partition pins,
came to 344.7 ps against 310.0 ps, and the top's registers, balanced against
the partitions' registers, to 628.6 ps on average against 577.0 ps. The pad
step can only add latency, so the tree stayed late.

Fix: the top's tree is built with ``-distance_between_buffers 100`` (um), so
that no hop of the trunk is longer than those of release 1.2's tree. No
other setting changed. The trunk then hops 95 to 100 um with 30 to 44 ps a
stage:

.. list-table::
   :header-rows: 1

   * - figure
     - trial 1 (dev14c-top)
     - hops of at most 100 um (dev14d-top)
   * - tree built: shortest and longest path, top registers (estimate)
     - 344.7, 663.3, 628.6 ps
     - 333.6, 635.2, 608.7 ps
   * - final, flow: hierarchy, top registers at SS
     - 609.3, 604.1 ps
     - 592.9, 587.7 ps
   * - check-clock-tree: hierarchy at SS, spread
     - 609.1 ps, 69.2 ps (FAIL)
     - 592.6 ps, 60.9 ps (PASS)
   * - partition clk pins at SS
     - 315.4 to 349.7 ps
     - 314.3 to 337.9 ps
   * - top registers against the hierarchy's mean, SS and FF
     - -4.9 ps, -5.4 ps
     - -4.9 ps, -8.1 ps
   * - sign-off setup, worst
     - +17.7 ps (``fill_tdata[8]``)
     - +23.4 ps
   * - sign-off hold, worst (FF)
     - +10.1 ps (``fill_tdata[98]``)
     - +1.5 ps (``rec_tready`` to ``u_regs.rec_event``)
   * - flat timing, setup and hold
     - +11.5, +7.1 ps
     - +16.2, +8.9 ps

The hierarchy now stands 2.4 ps inside the limit. The top's hold fell to
+1.5 ps at FF on ``rec_tready`` into ``u_regs.rec_event``, whose clock
comes through one more leaf buffer than the register nearest the mean
(391.3 ps against 340.3 ps on the flow's early and late paths). Hold repair
leaves it there because the same input starts the record merge's setup
paths, and the repair keeps 30 ps of setup. The partition is the same in
both runs (pvc_part from dev14-part). Both top runs are timing-only
(``--only slack,clocks,parasitics,sdc,constrained,exceptions,electrical``)
with the own checks run on them.
