Release 1.4 trial 2: the main line with the renewed spare maps
==============================================================

A clean checkout of commit 1174fc2 (the top's trunk hop bound of
pvc_top-clock-4 and the spare maps of the candidate build of aabd4eb), with
an empty build folder:

::

  $ make signoff SIGNOFF_JOBS=8 THREADS=8

The partition was judged in full:

::

  SIGNOFF PASS pvc_part: 31 passed; not applicable: frozen, antenna, levels

Its figures equal trial 1's: setup +16.6 ps, hold +12.2 ps, 22.9 mW,
5,782.9 um2 of cells. At the top, every check that had ended when this
record was written passed (lock, rebuilt, size, structure, design,
placement, equiv, crossings, bench, parasitics, electrical, slack, corners,
grid, rtl, macros, power, coverage, clocks, exceptions, constrained, sdc,
gatesim, lvs, routing, ir, mutants); drc, levels, goals, faults and record
had not ended, so the top has no verdict from this run.

The eleven own checks were run from another checkout of the same layout
inputs on this build's two sign-off folders, and all passed:

::

  PASS check-clock-tree: partitions 273.0 ps from their pins with 35.2 ps skew (limits 350 and 80), hierarchy 592.6 ps from clk with 60.9 ps skew (limits 595 and 100)
  PASS check-flat-timing: worst setup +16.2 ps, worst hold +8.9 ps over 4 of 4 corner and mode sessions
  PASS check-scan-shift: 4 partition and 36 top chains, longest 2293 flops
  PASS check-reset-x: control outputs after reset on RTL and routed netlists of both levels
  PASS check-floorplan-final: 0 rules failed at the two levels
  PASS check-gating: partition 99.4%, top 94.2%, hierarchy 99.1% of flops behind a clock gate, limit 92%
  PASS check-slvt: partition 5.1%, top 14.9%, hierarchy 6.2% of cells SLVT, limit 35%
  PASS check-power: idle 6.5% and partial 34.2% of full-load standard-cell power (69.8 mW), limits 15% and 40%, 0 SRAM enables in idle partitions
  PASS check-gate-windows: every top gate closed in each idle window of idle gated and open for the first transfer after it
  PASS check-fill-depth: ... highest macro 0 15 (backlog), macro 1 1 (workload)
  PASS check-views: LEF and Liberty of both levels against their layouts, arcs within 5 ps of the flat netlists, alone and in the top

This is a trial, not the release build: the release commit also carries the
macro 1 fill-sink bound, and the release build runs both ``--release`` runs,
the power reports and the port budgets on one build of it.
