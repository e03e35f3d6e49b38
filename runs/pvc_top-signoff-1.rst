pvc_top sign-off 1: first whole run on the routed top
=====================================================

The routed top of run record route 1, merged with the kit's cells and the
partition's GDS, was judged whole with ``signoff run signoff/pvc_top.toml -j 4
--out build/signoff/pvc_top-full``. The partitions are timed by their Liberty
views and traced to their pins in LVS. The verdict lines are in
``pvc_top-signoff-1.txt``, and each failing item stands in the pending list.

Constraints changed for this run
--------------------------------

The top's own ``pclk`` flops shift on a chain of their own, entered on
``scan_in[3]`` and left on ``scan_out[3]``. The shift constraints timed every
chain port against ``clk``, so the first timing run failed shift setup by
2.9 ns through the crossing bound. Those two ports are now timed against
``pclk``, and shift mode passes. Since the chains were stitched, the last flop
of each chain drives its ``scan_out`` port, and the constrained check asked for
an output delay on each of them in func mode. They take the partition's scan
budget of 450 ps, behind the false path that was already there. Neither change
moves a path that layout repairs, so the layout was not run again for them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - limit
   * - setup slack, func SS (ps)
     - -323.4 (core gate enable)
     - 0
   * - setup slack, func TT (ps)
     - -40.5 (core gate enable)
     - 0
   * - setup slack, shift (ps)
     - met at every corner
     - 0
   * - hold slack, worst corner (ps)
     - +7.6 (FF)
     - 0
   * - mean clock arrival of the top's registers, SS (ps)
     - 552
     - 595 in the plan
   * - clock skew of the top's registers (ps)
     - 59.2
     -
   * - clock slew at TT (ps)
     - 34.9
     - 60
   * - port register skew (ps)
     - 24.4
     - 30
   * - static drop, VDD (% of supply)
     - 1.61
     - 1.9

Timing, electrical, clocks, constraints, exceptions, sdc, grid, placement,
LVS, static drop, power, bench and coverage passed.

Failures
--------

Setup in func mode fails on four endpoints. The core gate enable of the
layout's RTL misses by 323.4 ps at SS and 40.5 ps at TT (run record clock
tree 1), and three
``fill_tdata`` inputs into ``u_fill_dist.port_beat`` miss by 4.9 to 11.2 ps at
SS. The fill inputs were 15.7 ps short
in the layout tool's timer already, and one more repair round on them is
expected to close them.

The structure check finds ``rec_tlast`` constant and eight APB inputs unread,
and the crossing check finds 106 crossings of the APB bridge without an entry.
Both are for the RTL and the configuration. The RTL check fails to match 1,116
registers and 16 partition inputs with the RTL, while the equivalence check
proves the final netlist equal to its synthesis (see below).

Not checked
-----------

When this record was written the run had not yet reported DRC, mutants,
levels, goals and record. The levels check needs a passing whole run of the
partition on the same GDS and RTL, which ``pvc_part-full4`` gives.

The RTL of the top changed after this layout was synthesized: the core gate
now opens from registers of the partition outputs in the strip, and the ready
outputs to the partitions are gated by it. The RTL check fails for that reason
(16 new registers without a partner, and the 16 ready inputs of the
partitions), and the core gate enable path of this layout no longer exists in
the RTL. The top must be laid out again from the current RTL.

Flat timing through the partitions was not run here. The sign-off times them
by their views, and counts only the top's own registers in its clock figures.
The top's registers arrive at 552 ps instead of 595 ps, because the pad was
set on placement estimates. The chains were not shifted in simulation.
