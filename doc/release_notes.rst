Release notes
=============

Release 1.0
-----------

Release 1.0 hands ``pvc_top``, with its eight ``pvc_part`` partitions, to chip
integration. It is the commit at which one ``make signoff`` from a clean
checkout gives SIGNOFF PASS at both levels with every own check passing, and
``signoff run --release`` passes at both levels. The clean ``make signoff`` of
commit 75f0e28 passed at both levels with every own check (runs
pvc_part-signoff-4, pvc_top-signoff-3, own-checks-3), and the release run of
the partition passed (``runs/pvc_part-release-1.0.txt``). The release run of
the top is not yet recorded, so the release is not yet declared.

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
     - pvc_part-signoff-4
   * - top timing, SS and FF, both modes
     - setup +10.4 ps, hold +18.0 ps
     - pvc_top-signoff-3
   * - flat timing across the hierarchy
     - setup +9.4 ps, hold +15.2 ps
     - own-checks-3
   * - clock tree of the hierarchy
     - 588.5 ps from ``clk``, 59.5 ps skew
     - own-checks-3
   * - DRC, LVS, routing, crossings, equivalence, gate simulation
     - pass at both levels
     - pvc_part-signoff-4, pvc_top-signoff-3
   * - mutants caught
     - partition 29 of 30 and 15 of 20, top 28 of 30 and 19 of 20
     - pvc_part-signoff-4, pvc_top-signoff-3
   * - faults of the design review caught by the bench
     - 3 of 3 at the partition, 2 of 2 at the top
     - pvc_part-signoff-4, pvc_top-signoff-3
   * - ``rd_ready`` high in the first cycle of its partition's reset, as a
       fault at both levels
     - caught by ``resets`` at both levels
     - faults check of ``signoff run``
   * - read at the edge of the fill window under backlog (Design review,
       row 17)
     - not ready at and before the write edge, READY one cycle after it
     - ``backlog``
   * - fill-sink depth in every testbench run
     - 15 and 1 of 16 entries, against 15 and 13
     - ``make check-fill-depth``
   * - idle and partial power
     - 6.4% and 33.4% of full load
     - power-reports-2
   * - static drop at 1.25 times full load
     - 2.35% on VDD, 2.34% on VSS
     - power-reports-2
   * - clock gating and SLVT share
     - 99.6% of flops gated, 6.8% SLVT
     - own-checks-3

Open
~~~~

* The partition's own static drop in the full-load window is 0.51% on VSS
  against its 0.5% share (power-reports-2). The sum of both levels stays
  within the 2.4% at full load.
* Legal traffic fills the macro 0 fill-sink queue to at most 15 of its 16
  entries and the macro 1 queue to at most 13 (Specification, "Throughput").
  The testbench reaches 15 in macro 0 but only 1 in macro 1.
* Surviving mutants: clock-gate enable terms that change no output, the APB
  armed flag, which only a core reset shorter than the 40-cycle minimum
  exercises, and control mutants that no output distinguishes.
* The partition's Liberty view times its reset-to-ready outputs 65 ps faster
  than the flat netlist (pvc_top-route-3).

Estimates
~~~~~~~~~

The SRAM macro has a typical view only. Timing through the macros carries a
10% derate and is an estimate at SS and FF. SRAM power is counted at 1.8 mW
per active macro. The macro's own view gives 3.24 mW at full load, and with
that figure the static drop at 1.25 times full load read 3.09% on VDD and
3.06% on VSS against 3% on the previous top layout (power-reports-1). The top's drop in the power
reports takes each partition as one load at its centre line, which bounds
it from above.
