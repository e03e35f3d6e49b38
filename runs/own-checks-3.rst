Own checks 3: the layouts of the clean make signoff
====================================================

The project's own checks ran on the netlists and extractions of the sign-off
runs pvc_part-signoff-4 and pvc_top-signoff-3, both from one ``make signoff``
on a clean checkout of commit 75f0e28, with ``make check-NAME`` for each
check. Every check passes. Each was seen to fail on its bad input
(``make check-NAME-bad``) when it was written, the two new ones in this
round; the bad inputs were not run again on these layouts.

.. list-table::
   :header-rows: 1

   * - check
     - own-checks-2
     - own-checks-3
     - limit
   * - flat setup, worst over SS and FF, func and shift (ps)
     - -80.1
     - +9.4 (SS, func)
     - 0
   * - flat hold, worst (ps)
     - +16.4
     - +15.2
     - 0
   * - hierarchy clock, mean and skew (ps)
     - 587.0, 59.3
     - 588.5, 59.5 (555.5 to 615.0)
     - 595, 100
   * - top registers, mean and range (ps)
     - not read
     - 587.5 (568.5 to 602.2)
     -
   * - partition clock from the pin, mean and skew (ps)
     - 274.8, 32.9
     - 274.8, 32.9, pins at 312.4 to 322.5
     - 350, 80
   * - idle and partial standard-cell power, share of full load
     - 6.4%, 34.0% of 89.0 mW
     - 6.4%, 33.4% of 86.3 mW
     - 15%, 40%
   * - SRAM enables in idle partitions, partial run
     - 0
     - 0
     - 0
   * - flops behind a clock gate
     - 99.6%
     - partition 99.9%, top 95.1%, hierarchy 99.6%
     - 92%
   * - SLVT cells
     - 7.3%
     - partition 5.4%, top 19.1%, hierarchy 6.8%
     - 35%
   * - top clock gates in idle windows
     - not checked
     - closed within 13 cycles in 43 windows, open for 128 first transfers
     - 13 cycles
   * - scan shift
     - 40 chains
     - 4 partition and 36 top chains, longest 2,293 flops
     - every chain
   * - four-state reset
     - pass
     - control outputs known after reset, RTL and routed netlists of both
       levels
     -
   * - floorplan rules, both levels
     - pass
     - 0 rules failed
     -
   * - LEF and Liberty against the layouts
     - not checked
     - pins, directions, buses, outline and supply pins agree at both levels
     -

The flat worst setup paths are fill input ports into their registers
(``fill_tdata[102]`` to ``u_fill_dist.port_beat[102]``, +9.4 ps) and
``rec_tready`` into the record root (+10.3 ps). The read-ready outputs, which
missed by 2.5 ps before the top's ECO took their hold buffers off, now pass
(pvc_top-route-3). The top's own registers carry 19.1% SLVT
cells, from repair of the strip's long nets, and the hierarchy stays at 6.8%.
