Release 1.2, not yet declared
=============================

Candidate 8530fe3
-----------------

A clean checkout of commit 8530fe3 was built from an empty build folder with
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 THREADS=8``, and the two
release runs judged the same build. The partition's release run started once
the ``make signoff`` had judged the partition and written its figures, and
the top's once the ``make signoff`` had ended. ``make power-reports`` and then
``make power-breakdown`` ran on the same build beside the top's release run.

Both levels pass sign-off and both release runs pass, but one of the eleven
own checks fails: ``check-views`` finds the top's FF timing view 5.9 ps
optimistic on the setup of ``rel_ready``, against its limit of 5 ps.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
     - time
   * - pvc_part-signoff-7, pvc_top-signoff-6, own-checks-6
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 THREADS=8``
     - exit 2: both levels SIGNOFF PASS, 10 of 11 own checks pass,
       ``check-views`` fails
     - 5,144 s, both levels built to GDS and judged, then 11 own checks
   * - pvc_part-release-1.2
     - ``signoff run signoff/pvc_part.toml -j 3 --release``
     - SIGNOFF PASS
     - 2,776 s, beside the ``make signoff``
   * - pvc_top-release-1.2
     - ``signoff run signoff/pvc_top.toml -j 11 --release``
     - SIGNOFF PASS
     - 4,418 s, of which 4,321 s to the end of DRC on 580 windows, beside the power reports and the run of 262d4ac below
   * - power-reports-6
     - ``make power-reports THREADS=3``
     - PASS
     - about 4,000 s, beside the top's release run
   * - power-breakdown-2
     - ``make power-breakdown THREADS=3``
     - exit 0
     - about 280 s, after the power reports

Verdict lines of the sign-off runs of the ``make signoff`` and of the release
runs:

::

  SIGNOFF PASS pvc_part: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS pvc_top: 31 passed; not applicable: frozen, antenna, record
  SIGNOFF PASS pvc_part: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS pvc_top: 32 passed; not applicable: frozen, antenna

Verdict lines of the own checks are in own-checks-6.

Correction 262d4ac
------------------

The timing model leaves out the full adder's arc from its carry output to
its sum, so the top's view took ``rel_ready``'s path to the action queue's
count straight to the sum, 5.9 ps shorter than the timer's path through the
carry at FF. Commit 262d4ac gives each adder's sum arcs their delay through
the carry where that is longer, before the model is written. Written again
from the candidate's top, the views agreed with the flat netlists within
0.2 ps at SS and 0.3 ps at FF.

A clean checkout of 262d4ac was built from an empty build folder with the
same ``make signoff`` while the candidate's top release run and power reports
were running. Its final DEF files of both levels are byte-equal to the
candidate's. The run did not give a sign-off verdict at both levels, for two
causes of this machine's load and not of the design:

* The partition's ``faults`` check could not copy the project to a scratch
  folder, because the disk was full of earlier trial builds (``[Errno 28] No
  space left on device``), and ended in ERROR. The trial builds were removed,
  and a whole sign-off of the partition on the same build then gave SIGNOFF
  PASS with 31 checks passed, the faults check and the record check among
  them (pvc_part-signoff-8, ``signoff run signoff/pvc_part.toml -j 3``,
  3,133 s).
* The top's sign-off was stopped by the kernel's out-of-memory killer
  (11.5 GB resident) after 613 s, with 19 checks passed and none failed,
  while the candidate's top release run shared the memory.

Its own checks ran on the complete build (own-checks-7):

::

  PASS check-flat-timing: worst setup +14.4 ps, worst hold +12.3 ps over 4 of 4 corner and mode sessions
  PASS check-clock-tree: partitions 268.5 ps from their pins with 31.4 ps skew (limits 350 and 80), hierarchy 576.6 ps from clk with 60.3 ps skew (limits 595 and 100)
  PASS check-scan-shift: 4 partition and 36 top chains, longest 2293 flops
  PASS check-reset-x: control outputs after reset on RTL and routed netlists of both levels
  PASS check-floorplan-final: 0 rules failed at the two levels
  PASS check-gating: partition 99.4%, top 94.2%, hierarchy 99.1% of flops behind a clock gate, limit 92%
  PASS check-slvt: partition 4.1%, top 17.1%, hierarchy 5.4% of cells SLVT, limit 35%
  PASS check-power: idle 6.8% and partial 34.3% of full-load standard-cell power (72.7 mW), limits 15% and 40%, 0 SRAM enables in idle partitions
  PASS check-gate-windows: every top gate closed in each idle window of idle gated and open for the first transfer after it
  PASS check-fill-depth: no fill-sink queue above 15 (macro 0) or 13 (macro 1) of 16 entries and no overflow in 12 runs, highest macro 0 15 (backlog), macro 1 1 (workload)
  PASS check-views: LEF and Liberty of both levels against their layouts, arcs within 5 ps of the flat netlists, alone and in the top

Still to do before release 1.2 is declared: one clean ``make signoff`` of
262d4ac with nothing else on the machine, and ``signoff run --release`` at
both levels on its build.
