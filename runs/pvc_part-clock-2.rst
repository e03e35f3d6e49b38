pvc_part clock 2: the partition's clock tree at less power
==========================================================

Release 1.1 spent 35.1 of its 86.6 mW of full-load standard-cell power in the
clock tree (power-reports-5). The breakdown of that layout (power-breakdown-1)
put 15.9 mW of it in the partitions' buffers between the root and lane gates
and the register-group gates: 180 buffers a copy, mostly BUFx12f and BUFx8,
toggled every cycle, because 9,170 registers sat behind 839 gates of about 11
registers each. Below the gates, 379 of 453 leaf buffers a copy were BUFx16f
driving about 10 fF each.

Method
------

Each trial built the partition's clock tree on the placement of release 1.1
and was repaired as the flow does. Clock power was read at SS in the layout
tool's timer on the stage's parasitics, first with an activity of 0.1 on every
input ("estimate"), and for the chosen trees with the nets of ``u_part3`` from
the 1.1 workload dump of power-breakdown-1 ("workload"). The workload figure
of the 1.1 layout read so is 4.10 mW a copy, and power-breakdown-1 gives
3.99 mW a copy (clock buffers and gates) over all eight.

The tree builder puts its root cell at the root of every net that it builds,
and a gated net is a root of its own. The BUFx16f leaf buffers are those root
cells, one below each gate whose registers the builder chose to buffer.

Trials
------

.. list-table::
   :header-rows: 1

   * - tree
     - gates
     - clock power, estimate
     - insertion at CTS
     - setup after CTS repair
   * - release 1.1: buffers x4, x8, x12f, root x16f, leaves 55 ps
     - 839
     - 4.78 mW
     - 305.4 to 332.4 ps
     - +27.8 ps
   * - root cell BUFx4, entry buffer sized to x16f afterwards
     - 839
     - 4.34 mW
     - 336.6 to 358.8 ps
     - not read
   * - leaves 75 ps
     - 839
     - 4.37 mW
     - 304.4 to 333.9 ps
     - not read
   * - leaves 75 ps, no x12f
     - 839
     - 4.18 mW
     - 313.5 to 335.3 ps
     - not read
   * - gates merged where clock, enable and test-enable net agree
     - 477
     - 3.53 mW
     - 288.1 to 322.7 ps
     - +25.9 ps
   * - gates merged where clock and enable agree and the test enable has the
       same source through buffers
     - 253
     - 2.85 mW
     - 310.2 to 336.6 ps
     - +7.4 ps
   * - merged, leaves 75 ps, no x12f
     - 253
     - 2.56 mW
     - 319.4 to 352.0 ps
     - +30.2 ps
   * - merged, leaves 75 ps
     - 253
     - 2.58 mW
     - 295.6 to 329.8 ps
     - +6.7 ps
   * - merged, leaves 65 ps (chosen)
     - 253
     - 2.53 mW
     - 308.8 to 332.6 ps
     - +9.3 ps

Test enables come from ``test_mode`` through buffer and inverter trees, so
merging only gates on the same test-enable net left 477. Buffers and inverters
that drove only the removed gates' test pins are removed with them.

The three merged trees were routed to the final stage. The registers' mean
arrival at SS, from the flow's final report, was 296.4 ps without BUFx12f at
75 ps, 274.1 ps with it at 75 ps and 271.1 ps at 65 ps, against 276.4 ps in
release 1.1. The first would have moved the hierarchy's mean arrival past its
595 ps, so the 65 ps tree was kept. Its clock read 2.19 mW a copy on the
workload, against 4.10 mW for release 1.1 read the same way.

The top's 388 gates merged the same way into 105, but the top's registers then
arrived 47 ps later when the tree was built (632.4 ps at SS), and the balance
brought the hierarchy to 616.8 ps. The top keeps its tree of release 1.1.

Timing with the spare sets
--------------------------

With the spare sets of spares-1 in the placement, the merged tree ended at
+6.7 ps of setup at the flow's last report, on ``rec_ready`` into the record
buffer through two hold buffers. Two remedies were routed to the final stage:

.. list-table::
   :header-rows: 1

   * - remedy
     - setup
     - hold
     - clock power, workload
     - mean insertion, SS
   * - none
     - +6.7 ps
     - +20.0 ps
     - 2.42 mW
     - 262.4 ps
   * - hold repair keeps 20 ps of setup (chosen)
     - +11.4 ps
     - +12.3 ps
     - 2.42 mW
     - 264.2 ps
   * - the same, with the tree held to 30 ps of skew
     - +39.3 ps
     - +19.7 ps
     - 3.11 mW
     - 287.3 ps

The tighter tree gives the timing back but costs 0.7 mW a copy, which would
leave the hierarchy's full-load power at about 79 mW against its 78.0 mW
target. Hold repair that keeps setup slack was kept.

The top's balance of the partitions against its own registers put a buffer on
each of the top's branches when the latest partition came out late, which with
the new partitions moved the top's registers and then every partition 22 ps
later (hierarchy 598.5 ps at SS). Branch buffers that would bring the top's
registers past the 595 ps target less 5 ps are now left out. The hierarchy
then ended at 583.2 ps.
