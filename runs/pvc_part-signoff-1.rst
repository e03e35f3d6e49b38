pvc_part sign-off 1: first whole run on the routed partition
============================================================

The routed partition of run record route 1 was judged whole with
``make signoff-part`` (16 minutes). Every layout, timing and deck check passed:
placement, grid, routing, LVS, DRC, electrical, slack, clocks, power and static
drop. The failures are in the bench, the gate simulations and the reset
crossing, and none of them follows from the layout. The verdict lines are in
``pvc_part-signoff-1.txt``, and each failing item stands in the pending list.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - limit
   * - setup slack, SS (ps)
     - +42.9
     - 0
   * - hold slack, worst corner (ps)
     - +5.6 (FF)
     - 0
   * - mean clock arrival at SS (ps)
     - 279
     - 350
   * - clock skew (ps)
     - 40.2
     - 80
   * - clock slew at TT (ps)
     - 41.8
     - 60
   * - port register skew (ps)
     - 17.0
     - 5% of the period or 30 ps
   * - router violations, DRC violations
     - 0, 0
     - 0
   * - static drop (% of supply)
     - 0.23
     - 0.5
   * - utilization (%)
     - 56.7
     -
   * - power at SS (mW, SRAMs at 1.8 mW each)
     - 24.1
     -

Failures outside the layout
---------------------------

The resets run of the bench fails with an APB access that never completes
(``cycle 6346: apb access to 000 never completes``), so coverage and mutants
do not run. All 22 gate simulations stop at time 0 on the credit assertion of
``pvc_fill_dist`` (line 181), on the synthesized netlist as on the routed
one, so the routed netlist adds nothing to that failure. Both are for the RTL
and the bench.

The crossing check finds ``rst_n`` reaching the clock gate enables and 1,537
further points in functional mode. Synthesis maps the reset bypass of
``pvc_rst_sync`` (``rst = test_mode ? !rst_n : !rst_n_sync``) to one OA222 with
a consensus term:

.. code-block:: text

   rst = (A1 + !rst_n) (B1 + q) (!rst_n + q)

Here A1 and B1 come from ``test_mode`` and q from the synchronizer. With
``test_mode`` held at 0 the first two factors select the synchronized
reset, but the third still joins ``rst_n`` to the reset of every register
structurally. The placed netlist holds the same gate. A bypass kept as a mux
(a kit cell behind the wrapper, or kept whole in synthesis) would remove the
path. The layout was left as it is.

Not checked
-----------

No row was recorded in ``runs/signoff.csv``, because the run does not pass.
The SRAM view is typical only, so SRAM timing and power are estimates. Flat
timing with the top was not run.
