Release 1.1
===========

Release 1.1 is commit de71ae4. A clean checkout of that commit was built from
an empty build folder with ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12``, and the two release runs judged the same build. The
partition's release run started once the ``make signoff`` had judged the
partition and written its figures, and the top's once the ``make signoff``
had ended; an earlier start of the top's release run beside the ``make
signoff`` was stopped, because at ``-j 4`` its DRC would have taken two hours.
``make power-reports`` ran beside the ``make signoff`` on a build whose final
DEF files are byte-equal to these (power-reports-5).

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
     - time
   * - pvc_part-signoff-6, pvc_top-signoff-5, own-checks-5
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``
     - exit 0
     - 5,725 s, both levels built to GDS and judged, then 11 own checks
   * - pvc_part-release-1.1
     - ``signoff run signoff/pvc_part.toml -j 3 --release``
     - SIGNOFF PASS
     - 3,350 s, beside the ``make signoff``
   * - pvc_top-release-1.1
     - ``signoff run signoff/pvc_top.toml -j 12 --release``
     - SIGNOFF PASS
     - 2,994 s, of which 2,910 s to the end of DRC on 580 windows
   * - power-reports-5
     - ``make power-reports THREADS=3``
     - PASS
     - about 2,700 s, beside the ``make signoff``

Verdict lines of the release runs:

::

  SIGNOFF PASS pvc_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS pvc_top: 31 passed; not applicable: frozen, antenna, rebuilt

Verdict lines of the own checks (own-checks-5):

::

  PASS check-flat-timing: worst setup +7.7 ps, worst hold +15.4 ps over 4 of 4 corner and mode sessions
  PASS check-clock-tree: partitions 282.4 ps from their pins with 29.6 ps skew (limits 350 and 80), hierarchy 587.3 ps from clk with 47.9 ps skew (limits 595 and 100)
  PASS check-scan-shift: 4 partition and 36 top chains, longest 2293 flops
  PASS check-reset-x: control outputs after reset on RTL and routed netlists of both levels
  PASS check-floorplan-final: 0 rules failed at the two levels
  PASS check-gating: partition 99.9%, top 95.1%, hierarchy 99.6% of flops behind a clock gate, limit 92%
  PASS check-slvt: partition 5.2%, top 16.3%, hierarchy 6.4% of cells SLVT, limit 35%
  PASS check-power: idle 6.6% and partial 33.5% of full-load standard-cell power (86.6 mW), limits 15% and 40%, 0 SRAM enables in idle partitions
  PASS check-gate-windows: every top gate closed in each idle window of idle gated and open for the first transfer after it
  PASS check-fill-depth: no fill-sink queue above 15 (macro 0) or 13 (macro 1) of 16 entries and no overflow in 12 runs, highest macro 0 15 (backlog), macro 1 1 (workload)
  PASS check-views: LEF and Liberty of both levels against their layouts, arcs within 5 ps of the flat netlists, alone and in the top

The whole runs are in ``pvc_part-release-1.1.txt`` and
``pvc_top-release-1.1.txt``, those of the ``make signoff`` in
``pvc_part-signoff-6.txt``, ``pvc_top-signoff-5.txt`` and
``own-checks-5.txt``. The release notes give the table against release 1.0,
what stays open and what rests on estimates.

CI was tried on a clean clone of df9895b, whose files differ from the release
commit only in documents and records, with an empty home folder:
``.ci/run`` ended with 10 checks passed and none failed in 588 s.
