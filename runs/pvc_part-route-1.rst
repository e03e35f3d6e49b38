pvc_part route 1: first routed partition and the reset hold in shift mode
=========================================================================

The partition was taken from the clock tree through global routing, repair on
the global routes, fill, detailed routing, repair on the extracted layout, GDS
and views with ``make final gds views``. Signals and clocks are routed on M2 to
M6, with M1 reached only at the cell pins. Every layer was given a global
routing adjustment of 0.25.

.. image:: pvc_part-route-1.png

Routing
-------

Global routing ended without overflow on every layer. The first routes
overflowed on 3,542 gcell edges, which the router's own rip-up rounds cleared.
The busiest layer is M4, which carries the SRAM pin escapes in the pair
channels. The tightest gcell lies at (99.2, 102.6) um, in the channel of bank 1,
at 90% of its capacity.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              411421         59169           14.38%             0 /  0 /  0
   M3              610886        147432           24.13%             0 /  0 /  0
   M4              459116        144243           31.42%             0 /  0 /  0
   M5              645453        100796           15.62%             0 /  0 /  0
   M6              406146        120628           29.70%             0 /  0 /  0
   Total          2533022        572268           22.59%             0 /  0 /  0

Fillers and decaps of all three threshold-voltage flavours were placed before
detailed routing (63,459 cells), so that the router sees them. Detailed routing
ended with no violation, and the antenna check found none (the kit has no
antenna rules). The extracted layout met setup and hold in the flow's own
timer, so the repair stage on the routed database changed nothing.

Reset hold in shift mode
------------------------

The first sign-off timing run (``make signoff-part-timing``) failed one
endpoint in shift mode at every corner:

.. code-block:: text

   fail hold/shift/SS: -0.015957 ns (at least 0), rst_n to u_rst_sync.u_sync.stage1$_DFF_P_/D
   fail hold/shift/TT: -0.012825 ns (at least 0), rst_n to u_rst_sync.u_sync.stage1$_DFF_P_/D
   fail hold/shift/FF: -0.00987 ns (at least 0), rst_n to u_rst_sync.u_sync.stage1$_DFF_P_/D

In the functional constraints ``rst_n`` has only a bound and a false hold path,
so the flow never repaired its hold. In shift mode the reset synchronizer is
bypassed and ``rst_n`` is an input with a minimum delay of 0. The layout stages
now remove the false hold path from ``rst_n`` and give it that minimum delay,
in the same place where ``scan_en`` and ``test_mode`` are freed.

The same run passed functional hold at FF by only 0.3 ps, on ``rd_valid[1]``
into ``south_arriving``. Port budgets count from the register nearest the mean
arrival, which the flow and the sign-off command pick from their own
extractions, so input hold paths are timed against slightly different
references. The hold margin of the repair was raised from 10 to 20 ps, which
also leaves room for hold inside the partition reading worse in flat timing
at the top.

.. list-table::
   :header-rows: 1

   * - sign-off timing
     - hold margin 10 ps
     - hold margin 20 ps, reset hold in layout
   * - setup, func SS (ps)
     - +42.7
     - +42.9
   * - hold, func (worst corner, ps)
     - +0.3 (FF)
     - +5.6 (FF)
   * - hold, shift (worst corner, ps)
     - -16.0 (SS)
     - +5.6 (FF)
   * - clock arrival, mean at SS (ps)
     - 278
     - 279
   * - clock skew (ps)
     - 39.5
     - 40.2
   * - clock slew at TT (ps)
     - 41.8
     - 41.8
   * - hold buffers
     - about 2,400
     - 5,325
   * - cell area (um2, with SRAMs)
     - 14,313
     - 14,531

The worst setup path at SS is the compare's population count, from
``u_compare.flip_q`` to ``rise_count`` through a chain of nine full adders,
and it meets.

Not checked
-----------

The SRAM view is typical only, so SRAM paths are estimates. The hold buffers
more than doubled with the margin. Of the 5,325, 4,322 lead to a scan input,
where a flop drives the next one of its chain directly, often across gate
branches. A larger margin on the port paths alone would save most of the
increase, which was not tried. Flat timing with the top was not run.
