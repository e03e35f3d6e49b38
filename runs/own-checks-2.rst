Own checks 2: flat timing and clock tree on the rebuilt top
===========================================================

After the core gate enable was registered in the top and each partition's
ready was gated by its own registered valid, the top was laid out again from
that RTL with ``make top-final top-gds`` and judged whole (run
pvc_top-signoff-2). Flat timing and the clock tree were then checked on that
run's netlist and extraction and on the partition's signed-off run
(pvc_part-signoff-2), with ``make check-NAME`` for each of the project's
checks.

.. list-table::
   :header-rows: 1

   * - check
     - own-checks-1
     - own-checks-2
     - limit
   * - flat setup, func, SS (ps)
     - -314.0
     - -80.1
     - 0
   * - flat hold, worst (ps)
     - +7.6
     - +16.4
     - 0
   * - hierarchy clock, mean and spread (ps)
     - 576.9, 102.8
     - 587.0, 59.3
     - 595, 100
   * - partition clock from the pin, mean and skew (ps)
     - 277.7, 32.9
     - 274.8, 32.9
     - 350, 80
   * - idle and partial standard-cell power, share of full load
     - 5.9%, 33.5%
     - 6.4%, 34.0% of 89.0 mW
     - 15%, 40%
   * - SRAM enables rising in idle partitions, partial run
     - 0
     - 0
     - 0
   * - flops behind clock gates, hierarchy (top)
     - 99.6% (95.8%)
     - 99.6% (95.1%)
     - 92%
   * - SLVT cells, hierarchy (top)
     - 6.9% (17.9%)
     - 7.3% (20.8%)
     - 35%
   * - scan shift, reset in four states, floorplan rules
     - pass
     - pass
     - every chain, no unknown, every rule

The clock tree now meets both levels' targets. The remaining setup miss is
on the enable of the top's core gate:

.. code-block:: text

   Startpoint: rel_pending[0]$_SDFF_PP0_ (clk at 586.0 ps)
   Endpoint: u_core_gate.u_icg (clock gating check, clk at 1026.2 ps)
   1025.7   data arrival time
    965.6   data required time

The enable no longer starts in a partition, but the gate is still the root of
the top's gated tree and is clocked at about 193 ps, while the delay that brings
the gated registers to 595 ps sits below it. Its enable runs from registers
spread over the strip through about 440 ps of logic and wire. A run that
cloned the gate by stretch of the strip with one shared enable made the enable
later still (pvc_top-cts-2); the fix is one gate for each stretch, each opened
from the registers of its own stretch.
Every other own check passes on this layout.
