Release 1.0
===========

Release 1.0 is commit 6b08dba. A clean checkout of that commit was built from
an empty build folder with ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=14``, and the two release runs then judged the same build, side
by side, while ``make power-reports`` ran beside them. The partition's and the
top's GDS of this build are byte-equal to those of the clean run of 75f0e28,
so ``runs/signoff.csv`` was rewritten with the same figures.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
     - time
   * - pvc_part-signoff-5, pvc_top-signoff-4, own-checks-4
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14``
     - exit 0
     - 3,729 s, both levels built to GDS and judged, then 11 own checks
   * - pvc_part-release-1.0
     - ``signoff run signoff/pvc_part.toml -j 4 --release``
     - SIGNOFF PASS
     - 1,955 s
   * - pvc_top-release-1.0
     - ``signoff run signoff/pvc_top.toml -j 7 --release``
     - SIGNOFF PASS
     - 3,989 s, of which 3,919 s to the end of DRC on 580 windows
   * - power-reports-3
     - ``make power-reports THREADS=4``
     - PASS
     - 1,057 s

Verdict lines of the release runs:

::

  SIGNOFF PASS pvc_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS pvc_top: 31 passed; not applicable: frozen, antenna, rebuilt

Verdict lines of the own checks (own-checks-4):

::

  PASS check-flat-timing: worst setup +9.4 ps, worst hold +15.2 ps over 4 of 4 corner and mode sessions
  PASS check-clock-tree: partitions 274.8 ps from their pins with 32.9 ps skew (limits 350 and 80), hierarchy 588.5 ps from clk with 59.5 ps skew (limits 595 and 100)
  PASS check-scan-shift: 4 partition and 36 top chains, longest 2293 flops
  PASS check-reset-x: control outputs after reset on RTL and routed netlists of both levels
  PASS check-floorplan-final: 0 rules failed at the two levels
  PASS check-gating: partition 99.9%, top 95.1%, hierarchy 99.6% of flops behind a clock gate, limit 92%
  PASS check-slvt: partition 5.4%, top 19.1%, hierarchy 6.8% of cells SLVT, limit 35%
  PASS check-power: idle 6.4% and partial 33.4% of full-load standard-cell power (86.3 mW), limits 15% and 40%, 0 SRAM enables in idle partitions
  PASS check-gate-windows: every top gate closed in each idle window of idle gated and open for the first transfer after it
  PASS check-fill-depth: no fill-sink queue above 15 (macro 0) or 13 (macro 1) of 16 entries and no overflow in 12 runs, highest macro 0 15 (backlog), macro 1 1 (workload)
  PASS check-views: LEF and Liberty of both levels against their layouts, arcs within 5 ps of the flat netlists

The whole runs are in ``pvc_part-release-1.0.txt`` and
``pvc_top-release-1.0.txt``, those of the ``make signoff`` in
``pvc_part-signoff-5.txt``, ``pvc_top-signoff-4.txt`` and
``own-checks-4.txt``. What stays open, and what rests on estimates, is listed
in the release notes.

CI was tried on a clean clone of b343deb, whose files differ from the release
commit only in documents and records, with an empty home folder:
``.ci/run`` ended with 10 checks passed and none failed in 529 s.
