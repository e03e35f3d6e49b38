Release 1.5
===========

Release 1.5 is commit 4340779. It was built from the build files of commit
5b7cf1c, and the commits between them change only records under ``runs/``
and documents under ``doc/``, which ``make signoff`` does not read. Its
``runs/signoff.csv`` is the file that the build's ``--record`` run wrote:

::

  $ git diff --stat 5b7cf1c 4340779 -- . ':!runs' ':!doc' ':!README.rst'
  $ git diff --name-only 5b7cf1c 4340779 | sed 's|/.*||' | sort | uniq -c
        1 doc
        4 runs

Release 1.5 mends the slot tracking of a codeword whose beats span two
refills of its slot (slot-restart-1) and holds the hierarchy's clock arrival
to 595 ps within 8 ps (pvc_top-clock-6). Both levels are laid out again at
release 1.4's outlines, floorplan and pins.

Build
-----

A clean clone of the main line at 95b98c6 with an empty build folder (94 GB
free), THREADS=8 for the layouts and 12 jobs for the sign-off runs. While its
top sign-off ran, the checkout was moved to 5b7cf1c, which changes only
``scripts/check_clock_tree.tcl`` (the FF run no longer judges the SS target,
release-1.5-trial-1); the own checks, which read that script, ran after the
move, and nothing that the layouts or the sign-off runs read changed:

::

  $ make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 THREADS=8     exit 0 after about 5,900 s (02:28 to 04:07)
  SIGNOFF PASS pvc_part: 29 passed; not applicable: lock, frozen, antenna, levels, record
  SIGNOFF PASS pvc_top: 30 passed; not applicable: lock, frozen, antenna, record

  $ signoff run signoff/pvc_part.toml -j 3 --release                 3,812 s, beside the make signoff's top sign-off
  SIGNOFF PASS pvc_part: 31 passed; not applicable: frozen, antenna, levels

  $ signoff run signoff/pvc_top.toml -j 9 --release                  4,023 s, after the make signoff ended, beside make power-reports
  SIGNOFF PASS pvc_top: 32 passed; not applicable: frozen, antenna

The clone had no lock folder beside it during the make signoff, so its lock
check was not applicable; a link to the lock was made before the two release
runs, which compare the lock and pass it. The eleven own checks of the make
signoff (own-checks-11):

::

  PASS check-flat-timing: worst setup +28.7 ps, worst hold +10.8 ps over 4 of 4 corner and mode sessions
  PASS check-clock-tree: partitions 265.5 ps from their pins with 25.3 ps skew (limits 350 and 80), hierarchy 596.5 ps from clk with 46.9 ps skew (limits 595 within 8, and 100)
  PASS check-scan-shift: 4 partition and 36 top chains, longest 2278 flops
  PASS check-reset-x: control outputs after reset on RTL and routed netlists of both levels
  PASS check-floorplan-final: 0 rules failed at the two levels
  PASS check-gating: partition 99.4%, top 94.2%, hierarchy 99.1% of flops behind a clock gate, limit 92%
  PASS check-slvt: partition 3.9%, top 20.3%, hierarchy 5.7% of cells SLVT, limit 35%
  PASS check-power: idle 6.4% and partial 34.2% of full-load standard-cell power (74.3 mW), limits 15% and 40%, 0 SRAM enables in idle partitions
  PASS check-gate-windows: every top gate closed in each idle window of idle gated and open for the first transfer after it
  PASS check-fill-depth: no fill-sink queue above 15 (macro 0) or 1 (macro 1) of 16 entries and no overflow in 12 runs, highest macro 0 15 (backlog), macro 1 1 (workload)
  PASS check-views: LEF and Liberty of both levels against their layouts, arcs within 5 ps of the flat netlists, alone and in the top

``make power-reports THREADS=3`` after the make signoff, beside the top's
release run: exit 0 after 2,373 s (power-reports-10), and ``make
port-budgets`` (port-budgets-7):

::

  run          pvc_top  partitions  hierarchy  clock tree   SRAMs    ratio  limit
  idle           1.718       3.068      4.786       2.090       0     6.4%    15%
  partial        6.253      19.185     25.438       7.223      12    34.2%    40%
  workload      11.184      63.165     74.349      20.766      48   100.0%
  workload    1.25x   VDD    200.9    u_part5   2.314mV    5.267mV  7.581mV    5.004mV    1.20%
  workload    1.25x   VSS    200.9    u_part2   2.356mV    5.083mV  7.439mV    5.369mV    1.18%
  PASS power-reports: 3 runs, limits 15% idle and 40% partial of full-load standard-cell power, 3% drop per rail at 1.25 times full load

Layouts
-------

The layouts are byte-equal to those of the candidate build of 95b98c6's flow
(release-1.5-trial-1), from which the committed spare maps and the pictures
come (first 16 digits of SHA-256):

.. list-table::
   :header-rows: 1

   * - file
     - pvc_part
     - pvc_top
   * - final DEF
     - c5bae3c991519d57
     - bac414675495a595
   * - final GDS
     - a768bd8c54083804
     - 0549c85efe78de44
   * - final netlist
     - aa26912c8b5b2411
     - fbffdb01b9b83c8f
   * - LEF
     - 6d318133a61f62e6
     - 2d105bb1dfe1702c

Both LEF are byte-equal to release 1.4's, which equal release 1.3's, so every
pin shape of both levels and the bump map are unchanged. The top's LEF comes
from ``make views`` on the candidate build, whose final DEF and GDS are
byte-equal to the release build's; the partition's from the release build.

Proofs
------

On a checkout of 1ea016f, whose RTL and formal files release 1.5 keeps, and
with the recipe of ``make prove-verifying-state-bad`` mended (its loop end had
been lost in a merge, so it failed with a shell syntax error before running
any task):

::

  prove-lane-index            exit 0    79 s
  prove-lane-index-bad        exit 0   154 s
  prove-verifying-state       exit 0   131 s
  prove-verifying-state-bad   exit 0    28 s
  prove-fill-depth            exit 0 1,267 s
  prove-fill-depth-bad        exit 0   199 s

Source against release 1.4
--------------------------

::

  $ git diff --stat f28e8c6 5b7cf1c -- rtl formal model tb scripts flow constraints Makefile handoff
   Makefile                        |  10 +-
   constraints/pvc_top/shift.sdc   |   3 +-
   flow/common/setup.tcl           |   5 +-
   flow/pvc_top/eco.tcl            | 121 ++++++++++
   flow/pvc_top/place.tcl          |  23 ++
   flow/pvc_top/setup.tcl          |   3 +
   formal/lane_gated.sv            |   7 +-
   formal/verifying_state_miter.sv |  19 +-
   handoff/pvc_part_spares.csv     | 510 ++++++++++++++++++++--------------------
   handoff/pvc_top_spares.csv      |  60 ++---
   model/pvc.py                    |   2 +-
   model/test_pvc.py               |  25 +-
   rtl/pvc_lane.sv                 |  50 +++-
   rtl/pvc_part.sv                 |  24 +-
   rtl/pvc_rec_out.sv              |   3 -
   rtl/pvc_slot_table.sv           |  33 ++-
   scripts/check_clock_tree.tcl    |  16 +-
   tb/pvc_tb.sv                    | 313 +++++++++++++++++++++++-
   tb/pvc_tb_pkg.sv                |  20 +-

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - files
     - change
   * - ``rtl/``, ``formal/``, ``model/``
     - the slot restart in place of the use flag (slot-restart-1)
   * - ``tb/``, ``model/test_pvc.py``
     - the codeword across three uses and the stale-read restarts of the
       hazards run (slot-restart-1, bench-restart-1)
   * - ``flow/pvc_top/eco.tcl``, ``flow/pvc_top/setup.tcl``
     - pads, root and last pad sized on the extraction (pvc_top-clock-6); a
       last hold round at 5 ps and one more on the extraction
       (release-1.5-trial-1)
   * - ``flow/pvc_top/place.tcl``
     - the synchronizer's scan load on its own buffer (release-1.5-trial-1)
   * - ``scripts/check_clock_tree.tcl``, ``Makefile``
     - the two-sided hierarchy check and its failing runs; the loop end of
       ``prove-verifying-state-bad``
   * - ``constraints/pvc_top/shift.sdc``, ``flow/common/setup.tcl``
     - comments only
   * - ``handoff/``
     - spare maps of the new layouts

Mutants
-------

The release's draw leaves partition 9, 98, 100, 101, 109, 111 and top 11,
25, 27, 98 alive (Specification, section "Mutants that no port shows").
Partition 109 (lane 0's clear of buffer entry 12) and top 25 (lane 1 of
``u_part2`` loading its head without the clear) are test gaps: the release's
restart tests ran on other lanes and other entries. The hazards run's
restarts on both lanes of every partition (bench-restart-2) and with a stale
tag in every buffer entry (bench-restart-3) landed after the release, and
sign-off's mutant check with them on layouts byte-equal to the release's
catches both (bench-restart-3).

CI
--

``.ci/run`` on a clean clone with an empty environment (``env -i PATH=$PATH
HOME=``): a2e189a (release 1.5's build files and documents) 11 passed,
0 failed in 1,887 s beside the release build; ee9a308 (with the restart tests
of bench-restart-2 and -3) 11 passed, 0 failed in 743 s; b265f1a (the main
line after the release records; later commits change ``runs/`` and the README
only) 11 passed, 0 failed in 548 s.
