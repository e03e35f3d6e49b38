Release notes
=============

Release 1.0
-----------

Release 1.0 hands ``pvc_top``, with its eight ``pvc_part`` partitions, to chip
integration. It is commit 6b08dba, at which one ``make signoff`` from a clean
checkout gave SIGNOFF PASS at both levels with every own check passing (runs
pvc_part-signoff-5, pvc_top-signoff-4, own-checks-4), and ``signoff run
--release`` then passed at both levels on the same build (runs
pvc_part-release-1.0 and pvc_top-release-1.0). The release record is
``runs/release-1.0.rst``.

Closed
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - item
     - figure
     - run
   * - partition timing, SS and FF, both modes
     - setup +44.7 ps, hold +16.4 ps
     - pvc_part-signoff-5
   * - top timing, SS and FF, both modes
     - setup +10.4 ps, hold +18.0 ps
     - pvc_top-signoff-4
   * - flat timing across the hierarchy
     - setup +9.4 ps, hold +15.2 ps
     - own-checks-4
   * - port budgets of every interface, SS and FF
     - worst setup +10.4 ps (``fill_tdata``), worst hold +18.0 ps (``rel_ready``)
     - port-budgets-1
   * - clock tree of the hierarchy
     - 588.5 ps from ``clk``, 59.5 ps spread; partitions 274.8 ps, 32.9 ps skew
     - own-checks-4
   * - DRC, LVS, routing, crossings, equivalence, gate simulation
     - pass at both levels
     - pvc_part-signoff-5, pvc_top-signoff-4
   * - mutants caught
     - partition 29 of 30 and 15 of 20, top 28 of 30 and 19 of 20
     - pvc_part-signoff-5, pvc_top-signoff-4
   * - faults planted and caught by the bench
     - 5 of 5 at the partition, 3 of 3 at the top
     - pvc_part-signoff-5, pvc_top-signoff-4
   * - ready outputs in a core reset (Interface, "Resets")
     - ``fill_tready`` low from the reset's third ``clk`` edge and ``rd_ready`` from its fifth in every run; ``rd_ready`` held high in the partition's first reset cycle is caught by ``resets`` at both levels
     - pvc_part-signoff-5, pvc_top-signoff-4
   * - read at the edge of the fill window under backlog (Design review, row 17)
     - not ready one cycle before and at the write edge, READY one cycle after it
     - ``backlog``
   * - fill-sink depth in every bench run
     - 15 and 1 of 16 entries, against the derived 15 and 13
     - own-checks-4
   * - grant, chip enable and address in the cycle of the request
     - 13 cycles for each gapless codeword of the latency run; ``grant_one_cycle_late`` caught
     - pvc_part-signoff-5
   * - timing views against the flat netlists, every arc at SS and FF
     - partition 0.5 ps, top 4.6 ps at most optimistic, limit 5 ps; seen to fail on a view 20 ps fast
     - own-checks-4, views-1
   * - idle and partial power
     - 6.4% and 33.4% of full load
     - power-reports-3
   * - static drop at 1.25 times full load
     - 2.35% on VDD, 2.34% on VSS
     - power-reports-3
   * - static drop at full load, by level
     - partition 0.48% and 0.51% against 0.55%, top to the partition pins 1.39% on VDD and 1.36% on VSS against 1.85%
     - power-reports-3
   * - clock gating and SLVT share
     - 99.6% of flops gated, 6.8% SLVT
     - own-checks-4

Open
~~~~

* The partition's drop peaks at row ends beside the macros, up to 5.1 um of
  rail from their first M5 via. Strap pairs at those ends take it to 0.31% on
  VDD and 0.26% on VSS (pvc_part-grid-1), but the top rebuilt on that
  partition came out of its clock tree with its own registers 25 ps before
  the hierarchy's mean arrival and missed flat setup by 11.3 ps. The release
  keeps the signed-off grid, and the specification gives the partition 0.55%
  and the top 1.85% of the 2.4%. Bringing the top's registers to the
  hierarchy's mean in its clock tree step comes first.
* In the top's context the partition's views read the setup of the
  read-return inputs up to 7.1 ps (SS) and 11.8 ps (FF) optimistic, and output
  arrivals up to 5.8 ps late at their earliest, against the flat netlists
  (views-1, own-checks-4). A view gives the 86 um wire from the clock pin to
  the root buffer and the pins' slews only as lumped figures. The flat check
  covers the hierarchy; a chip that times the block from its views should keep
  that margin.
* The 65 ps optimism on the reset-to-ready path that pvc_top-route-3 reported
  is not confirmed on this layout, where the view is 10.2 ps slower than flat
  on that path in the top (views-1).
* Legal traffic fills the macro 1 fill-sink queue to at most 13 of its 16
  entries (Specification, "Throughput"); the testbench reaches 1 there.
* Surviving mutants: clock-gate enable terms that change no output (top 11,
  partition 9 and 94), the APB armed flag (top 26), which only a core reset
  shorter than the 40-cycle minimum exercises, and control mutants that no
  output distinguishes (top 98, partition 99, 100, 110 and 111).

Estimates
~~~~~~~~~

The SRAM macro has a typical view only. Timing through the macros carries a
10% derate and is an estimate at SS and FF. SRAM power is counted at 1.8 mW
per active macro. The macro's own view gives 3.24 mW at full load, and with
that figure the static drop at 1.25 times full load reads 3.09% on VDD and
3.05% on VSS against 3% on the release layout (power-reports-4). The power
reports print these figures beside the judged ones as notes. The top's
drop in the power reports takes each partition as one load at its centre line,
which bounds it from above.
