Release 1.2
===========

Release 1.2 is commit c59a51d. Its design, flow, constraint, testbench and
script files are those of commit 262d4ac, which corrects the top's view
writer; the commits after 262d4ac change only documents and records:

::

  $ git diff --stat 262d4ac c59a51d -- . ':!runs' ':!doc' ':!README.rst'
  (no output)
  $ git diff --name-only 262d4ac c59a51d | sed 's|/.*||' | sort | uniq -c
        1 README.rst
        3 doc
       18 runs

The release build
-----------------

Before the build, the earlier trial and candidate build folders were
removed, leaving 99 GB free on the file system of the build cache and
46 GiB of memory available. One clean build of both levels with its
``make signoff`` runs takes 15 GB; with both release runs and the power
reports, about 21 GB.

A clean checkout of c59a51d was built from an empty build folder with
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 THREADS=8``. The
partition's release run started once the ``make signoff`` had judged the
partition and written its figures, and ran beside the ``make signoff``'s
top sign-off (12 jobs and 3 jobs). The top's release run started when the
``make signoff`` had ended and ran alone. ``make power-reports`` and then
``make power-breakdown`` ran on the same build after the top's release run.
Nothing else heavy ran meanwhile: beside the top's release run only
``make port-budgets`` and the redrawing of the layout pictures ran, each a
few minutes on one core. The CI trial below ran after the power breakdown.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
     - time
   * - pvc_part-signoff-9, pvc_top-signoff-7, own-checks-8
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 THREADS=8``
     - exit 0: SIGNOFF PASS at both levels, 11 of 11 own checks pass
     - 5,491 s, both levels built to GDS and judged, then 11 own checks
   * - pvc_part-release-1.2
     - ``signoff run signoff/pvc_part.toml -j 3 --release``
     - SIGNOFF PASS
     - 3,103 s, beside the ``make signoff``'s top sign-off
   * - pvc_top-release-1.2
     - ``signoff run signoff/pvc_top.toml -j 12 --release``
     - SIGNOFF PASS
     - 3,448 s alone, of which 3,342 s to the end of DRC on 580 windows
   * - power-reports-7
     - ``make power-reports THREADS=6``
     - PASS
     - 1,919 s alone, after the top's release run
   * - power-breakdown-3
     - ``make power-breakdown THREADS=6``
     - exit 0
     - 325 s alone, after the power reports
   * - port-budgets-4
     - ``make port-budgets``
     - exit 0
     - a few seconds, beside the top's release run

Verdict lines of the ``make signoff``'s sign-off runs and of the release
runs:

::

  SIGNOFF PASS pvc_part: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS pvc_top: 31 passed; not applicable: frozen, antenna, record
  SIGNOFF PASS pvc_part: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS pvc_top: 32 passed; not applicable: frozen, antenna

Verdict lines of the own checks (own-checks-8):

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

The record run wrote ``runs/signoff.csv`` again at both levels; its
figures are those written by the candidate's run, so the file is unchanged.
The power reports and the power breakdown give every figure of
power-reports-6 and power-breakdown-2 again (72.726 mW at full load, the drop
with the SRAM view's power 1.56% on VDD and 1.52% on VSS at 1.25 times), and
the port budgets every figure of port-budgets-3.

The layout pictures in ``runs/`` were drawn from the candidate's build. Drawn
again from the release build, the top's two pictures and the partition's
overview and row-end pictures are byte-equal to them; the close view of the
spare set shows the same cells with the pin shapes drawn, since the viewer's
display settings differed, and was not replaced.

Checksums against the candidate's build
---------------------------------------

SHA-256, first 16 digits, of the final files of each level in the build of
the candidate 8530fe3 and in the release build. The SPEF files differ only in
their ``*DATE`` line, so they are compared without it.

.. list-table::
   :header-rows: 1

   * - file
     - 8530fe3
     - release 1.2
   * - pvc_part final DEF
     - 3e76a8cadee8af76
     - 3e76a8cadee8af76
   * - pvc_part final GDS
     - 6c60a965ed43bea0
     - 6c60a965ed43bea0
   * - pvc_part final netlist
     - 41d484fb5d732d3a
     - 41d484fb5d732d3a
   * - pvc_part final SPEF without its date
     - f2d351596fb66c7a
     - f2d351596fb66c7a
   * - pvc_top final DEF
     - 4c1c09a77e2ba726
     - 4c1c09a77e2ba726
   * - pvc_top final GDS
     - 386bb5c511b253bf
     - 386bb5c511b253bf
   * - pvc_top final netlist
     - b7c7047baf3fc0e0
     - b7c7047baf3fc0e0
   * - pvc_top final SPEF without its date
     - 8aeaaa50ee1a1871
     - 8aeaaa50ee1a1871

The hand-off views of both levels equal those of the clean build of 262d4ac
(own-checks-7) byte for byte, the SPEF files but for their date line. Against
the candidate, only the top's three Liberty views differ, by the correction
of 262d4ac.

The candidate and its correction
--------------------------------

The candidate, commit 8530fe3, was built the same way. Both levels passed
sign-off (pvc_part-signoff-7, pvc_top-signoff-6) and both release runs
passed on its build (``pvc_part-release-1.2-candidate.txt``,
``pvc_top-release-1.2-candidate.txt``: 2,776 s and 4,418 s), with
power-reports-6 and power-breakdown-2 on the same build. Ten of its eleven
own checks passed: ``check-views`` found the top's FF timing view 5.9 ps
optimistic on the setup of ``rel_ready``, against its limit of 5 ps
(own-checks-6), because the timing model leaves out the full adder's arc
from its carry output to its sum. Commit 262d4ac gives each adder's sum
arcs their delay through the carry where that is longer, before the model is
written.

A first clean ``make signoff`` of 262d4ac built the same final DEF, GDS and
netlists and passed all eleven own checks (own-checks-7), but gave no
verdict at both levels: the partition's ``faults`` check ended in ERROR on a
full disk (``[Errno 28] No space left on device``), and the kernel's
out-of-memory killer stopped the top's sign-off after 613 s while the
candidate's top release run shared the memory. A whole partition sign-off
on that build passed afterwards (pvc_part-signoff-8). The release build above
was then run with the machine to itself.

The whole runs are in ``pvc_part-release-1.2.txt`` and
``pvc_top-release-1.2.txt``, those of the ``make signoff`` in
``pvc_part-signoff-9.txt``, ``pvc_top-signoff-7.txt`` and
``own-checks-8.txt``. The release notes give the table against release 1.1,
what stays open and what rests on estimates.

CI was tried on a clean clone of b3e9da3, whose files differ from the
release commit only in documents and records, with an empty home folder:
``.ci/run`` ended with 10 checks passed and none failed in 533 s.
