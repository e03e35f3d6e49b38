Own checks 1: first runs of the project's sign-off scripts
==========================================================

The project's own checks ran on the routed partition (final database of
21:09) and the routed top (final database of 21:44), each through its
``make check-*`` target. Flat timing, the clock tree, scan, reset, gating and
SLVT read the netlists and extractions exported by the sign-off runs of both
levels (partition run of 22:09, top run of 22:28). Power and the floorplan
rules read the layout flow's netlists, extraction and databases of the same
builds, since the top's sign-off export arrived after the power runs. The
flow writes one extraction, which stood in for SS.

Flat timing fails in func mode and the hierarchy's clock skew is 2.8 ps over
its limit. Every other check passed.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
     - verdict
   * - ``check-flat-timing``, func
     - setup -314.0 ps (SS), +113.7 ps (FF); hold +36.3 ps (SS), +7.6 ps (FF)
     - 0
     - fail
   * - ``check-flat-timing``, shift
     - setup +197.1 ps (SS), +474.7 ps (FF); hold as in func
     - 0
     - pass
   * - ``check-clock-tree``, partitions
     - 277.7 ps mean insertion from the pin, 32.9 ps skew (worst copy)
     - 350 ps, 80 ps
     - pass
   * - ``check-clock-tree``, hierarchy
     - 576.9 ps mean from ``clk``, 102.8 ps skew over 77,694 registers (516.4 to 619.1 ps)
     - 595 ps, 100 ps
     - fail
   * - ``check-scan-shift``
     - 4 partition chains and 36 top chains shift through, longest 2,293 flops
     - every chain
     - pass
   * - ``check-reset-x``
     - no control output unknown, RTL and netlists of both levels
     - none unknown
     - pass
   * - ``check-floorplan-final``
     - partition 56.5% used, every rule met; top channels 5.18 um, no wire
       below M7 over a partition in 34,276 routed nets
     - 53% +5, 10 um
     - pass
   * - ``check-gating``
     - partition 99.9%, top 95.8%, hierarchy 99.6%
     - at least 92%
     - pass
   * - ``check-slvt``
     - partition 5.4%, top 17.9%, hierarchy 6.9%
     - at most 35%
     - pass
   * - ``check-power``
     - idle 5.9%, partial 33.5% of 89.2 mW, no SRAM enable in partitions 1 to 4, 6 and 7
     - 15%, 40%, none
     - pass

Flat timing
-----------

The setup miss in func mode is the top's root clock gate. Its enable is
formed from partition outputs, such as ``evt_fill_error`` of ``u_part0``,
which leave registers clocked at about 620 ps, while the gate itself is
clocked at about 170 ps. The figures below are from the flow's extraction,
where the miss was 282.9 ps:

.. code-block:: text

   Startpoint: u_part0/u_slot_table.fill_error_pulse$_SDFF_PP0_
   Endpoint: u_core_gate.u_icg (rising clock gating-check end-point clocked by clk)
     0.3  620.6 ^ u_part0/u_slot_table.fill_error_pulse$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     5.5 1226.0 ^ u_core_gate.u_icg/ENA (ICGx2_ASAP7_75t_SL)
     8.6 1004.4 ^ u_core_gate.u_icg/CLK (ICGx2_ASAP7_75t_SL)
   -282.9   slack (VIOLATED)

Neither level sees this path alone, because the top is timed from the
partition's view. The gate's enable must come from the top's own registers
of the partition outputs, as the partition's root gate does from its port
registers, or the gate must move down the tree. The same gate is also reached
from each partition's own reset synchronizer through the output gating of
``evt_fill_error`` (-254.8 ps with the flow's extraction). The next misses at
SS are fill inputs into ``u_fill_dist.port_beat`` (-41.0 ps at
``fill_tdata[101]``), a path of the top alone that its own sign-off run also
times. TNS at SS in func is -2,554.4 ps.

A run with the flow's extraction and the top's earlier shift constraints
missed by 2,919.0 ps in shift mode, because ``scan_in[3]`` and ``scan_out[3]``
of the ``pclk`` chain had delays against ``clk``. With the constraints of the
top's sign-off run, shift mode passes.

An earlier run on the partition of the 20:55 sign-off run and the top's
placement showed the root gate 702.9 ps short, from the top's reset
synchronizer through each partition's reset bypass. The partition built at
21:09 no longer has the bypass, and that path is gone.

Clock tree
----------

Inside each copy the tree meets its targets. Across the hierarchy the
registers span 516.4 to 619.1 ps, because the top's trunk reaches the
partition pins between 259.0 ps (``u_part4``) and 327.4 ps (``u_part0``),
against a planned 245 ps. The check bounds the mean arrival at 595 ps and
the spread at 100 ps. The mean is 576.9 ps.

Power
-----

The activity came from the testbench's own runs ``idle``, ``partial`` and
``workload`` on the routed netlists of both levels, simulated in four states
with the kit's cell models. A first run of each finds the window from the
testbench's FIGURE lines and counts rising SRAM enables over the whole run. A
second run dumps the nets of both levels inside the window alone, and the
power is read at SS with both levels' parasitics. The testbench passed every
run on the netlists. SRAM power is from the typical-only view, so it is an
estimate, and the ratios cover standard cells alone.

.. list-table::
   :header-rows: 1

   * - run
     - window (ns)
     - standard cells (mW)
     - SRAMs (mW)
     - SRAM enables in idle partitions
   * - workload
     - 5,242 to 7,799
     - 89.15
     - 155.55
     -
   * - partial (partitions 0 and 5 busy)
     - 1,404 to 3,961
     - 29.84
     - 43.80
     - 0
   * - idle
     - 463 to 3,874
     - 5.22
     - 6.20
     -

Checks on bad inputs
--------------------

Each check was run once on an input that it must reject, and each failed.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - result
   * - ``check-flat-timing-bad``
     - top constraints with a 400 ps clock
     - setup -1,136.2 ps, fail
   * - ``check-clock-tree-bad``
     - top netlist before its clock tree
     - hierarchy skew 3,717.2 ps, fail
   * - ``check-scan-shift-bad``
     - one partition scan flop with its scan enable tied low
     - chain 1: 256 of 256 bits wrong, fail
   * - ``check-reset-x-bad``
     - partition whose ``rd_ready[0]`` driver reads an undriven net
     - unknown in 534 of 534 samples, fail
   * - ``check-floorplan-final-bad``
     - top with ``u_part3`` lifted 20 um out of the row
     - partition row, channels and south edge fail
   * - ``check-gating-bad``
     - partition with every clock gate enabled for good
     - partition 0.0%, fail
   * - ``check-slvt-bad``
     - partition mapped to SLVT alone
     - partition 100.0%, fail
   * - ``check-power-bad``
     - full-load activity given as the idle and partial runs
     - 100% of full load and 19,048 SRAM enables, fail

Not run
-------

``make signoff`` has not run whole. Power was not taken again from the
sign-off extractions. The flat clock tree was judged at SS in func mode only.
No clock slew check was written, because no constraint of either level sets
a clock slew limit. The checks on bad inputs ran on earlier snapshots of the
same levels (the partition of the 20:55 sign-off run, the top placed or
routed before its final step).
