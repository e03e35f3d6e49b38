Release 1.4
===========

Release 1.4 is commit 2cc1d76. It was built from commit fd95b01, and the
commits between them change only records under ``runs/``, which ``make
signoff`` does not read. Its ``runs/signoff.csv`` is the file that the build's
``--record`` run wrote, which both release runs read:

::

  $ git diff --stat fd95b01 2cc1d76 -- . ':!runs' ':!doc' ':!README.rst'
  $ git diff --name-only fd95b01 2cc1d76 | sed 's|/.*||' | sort | uniq -c
       10 runs

Release 1.4 carries release 1.3's verdict rule in the RTL, laid out again at
both levels at release 1.2's outlines and floorplan, with release 1.3's pins
held by the pin plans (pin-plan-1).

Build
-----

A clean checkout of fd95b01 with an empty build folder (75 GB free before
it), THREADS=8 for the layouts and 12 jobs for the sign-off runs; jobs and
threads were never above 15 together, and only one top sign-off ran at a
time:

::

  $ make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 THREADS=8     exit 0 after 3,806 s
  SIGNOFF PASS pvc_part: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS pvc_top: 31 passed; not applicable: frozen, antenna, record

  $ signoff run signoff/pvc_part.toml -j 3 --release                 2,195 s, beside the make signoff's top sign-off
  SIGNOFF PASS pvc_part: 31 passed; not applicable: frozen, antenna, levels

  $ signoff run signoff/pvc_top.toml -j 12 --release                2,418 s, after the make signoff ended, beside make power-reports
  SIGNOFF PASS pvc_top: 32 passed; not applicable: frozen, antenna

The eleven own checks of the make signoff:

::

  PASS check-flat-timing: worst setup +1.4 ps, worst hold +15.2 ps over 4 of 4 corner and mode sessions
  PASS check-clock-tree: partitions 264.6 ps from their pins with 26.4 ps skew (limits 350 and 80), hierarchy 570.3 ps from clk with 62.7 ps skew (limits 595 and 100)
  PASS check-scan-shift: 4 partition and 36 top chains, longest 2293 flops
  PASS check-reset-x: control outputs after reset on RTL and routed netlists of both levels
  PASS check-floorplan-final: 0 rules failed at the two levels
  PASS check-gating: partition 99.4%, top 94.2%, hierarchy 99.1% of flops behind a clock gate, limit 92%
  PASS check-slvt: partition 3.8%, top 13.2%, hierarchy 4.8% of cells SLVT, limit 35%
  PASS check-power: idle 6.4% and partial 33.9% of full-load standard-cell power (69.9 mW), limits 15% and 40%, 0 SRAM enables in idle partitions
  PASS check-gate-windows: every top gate closed in each idle window of idle gated and open for the first transfer after it
  PASS check-fill-depth: no fill-sink queue above 15 (macro 0) or 1 (macro 1) of 16 entries and no overflow in 12 runs, highest macro 0 15 (backlog), macro 1 1 (workload)
  PASS check-views: LEF and Liberty of both levels against their layouts, arcs within 5 ps of the flat netlists, alone and in the top

``make power-reports THREADS=3`` after the make signoff, beside the top's
release run: exit 0 after 1,862 s (power-reports-9), and ``make
port-budgets`` (port-budgets-6):

::

  run          pvc_top  partitions  hierarchy  clock tree   SRAMs    ratio  limit
  idle           1.501       2.993      4.495       2.147       0     6.4%    15%
  partial        5.387      18.344     23.731       6.815      12    33.9%    40%
  workload       9.744      60.188     69.932      19.021      48   100.0%
  workload    1.25x   VDD    195.4    u_part5   2.854mV    5.169mV  8.023mV    4.702mV    1.27%
  workload    1.25x   VSS    195.4    u_part2   2.520mV    4.982mV  7.502mV    4.065mV    1.19%
  PASS power-reports: 3 runs, limits 15% idle and 40% partial of full-load standard-cell power, 3% drop per rail at 1.25 times full load

Fill-sink proof
---------------

``make prove-fill-depth`` and ``make prove-fill-depth-bad`` were run again
on the release build's checkout after its sign-off (fill-depth-1 gives the
earlier run on the same RTL and formal files):

::

  $ make prove-fill-depth THREADS=1                                  exit 0
  SBY 19:32:07 [build/formal/fill_depth_part] DONE (PASS, rc=0)
  SBY 19:47:22 [build/formal/fill_depth_lane] summary: successful proof by k-induction.
  SBY 19:47:22 [build/formal/fill_depth_lane] DONE (PASS, rc=0)
  PASS prove-fill-depth: fetch rules of the lane, macro 1 queue at most 1 entry

  $ make prove-fill-depth-bad THREADS=1                              exit 0
  failed assertion lane_gated.\u_lane.u_fetch_rules_check.macro1_after_macro0 at fetch_rules_check.sv:97
  SBY 19:47:32 [build/formal/fill_depth_lane_broken] DONE (FAIL, rc=2)
  failed assertion part_clocked.u_part.\u_fill_sink.u_fill_queue_check.macro1_queue_bound at fill_queue_check.sv:25
  SBY 19:48:11 [build/formal/fill_depth_bank_broken] DONE (FAIL, rc=2)
  failed assertion part_clocked.u_part.\u_fill_sink.u_fill_queue_check.macro1_queue_bound at fill_queue_check.sv:25
  SBY 19:48:31 [build/formal/fill_depth_limit_zero] DONE (FAIL, rc=2)

Both ran in 1,008 s together, beside the top's release run. The bad run
passes when each broken task gives its counterexample.

Source against release 1.3
--------------------------

Release 1.3 applied its change to a patched copy of release 1.2's sources.
Against that copy, written by ``make saturated-source`` on a checkout of
25fa4d8 (``release-1.3-views.rst``):

::

  $ for d in rtl model tb tests/cases; do git diff --no-index --stat $COPY/$d $d; done
  (rtl: no difference)
  (model: no difference)
   .../source/tb => tb}/fill_depth.mk                 |  8 ++-
   .../saturated_relocate/source/tb => tb}/pvc_tb.sv  | 65 +++++++++++++++++++++-
   .../source/tests => tests}/cases/README.rst        | 15 +++---
   /dev/null => tests/cases/faults/both_terms.patch   | 14 ++++++
   /dev/null => tests/cases/faults/old_rule.patch     | 14 ++++++
   /dev/null => tests/cases/faults/other_lane.patch   | 14 ++++++
   /dev/null => tests/cases/pin_plan/bad_plans.py     | 57 ++++++++++++++++++++++
   .../tests => tests}/cases/spare_trial/edits.tcl    | 20 ++++++++

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - hunks and their reasons
   * - ``tb/pvc_tb.sv``
     - the case folder's default is ``tests/cases/`` again (the copy's own
       folder in the patched copy); the APB master drives its outputs 1 ns
       after the ``pclk`` edge, since the simulator let the design take them
       at that same edge (bench-race-1); ``apb_turnaround_case``, a core
       reset just after an access's ``apb_pready`` with one queued, in the
       ``resets`` run
   * - ``tb/fill_depth.mk``
     - ``check-fill-depth`` holds macro 1's queue to the one entry that
       ``make prove-fill-depth`` proves, and ``check-fill-depth-bad`` also
       fails a macro 1 limit of 0 (fill-depth-1)
   * - ``tests/cases/README.rst``
     - the folders that are no vector case (``faults``, ``own_checks``,
       ``pin_plan``, ``spare_trial``) and the case folder's default
   * - ``tests/cases/faults/*.patch``
     - the three faults on the changed line of ``pvc_verdict``, which release
       1.3 kept in its change's folder, now in the partition's sign-off fault
       list (faults 8 of 8)
   * - ``tests/cases/pin_plan/bad_plans.py``
     - the faulty pin plans that the floorplan stage and check must refuse
       (pin-plan-1)
   * - ``tests/cases/spare_trial/edits.tcl``
     - the trial ECO's edits, which now also move a design pin
       (spare-trial-2)

Bench
-----

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.3 (pvc_*-signoff-10/-8)
     - release 1.4 (this build)
   * - bench runs, at both levels
     - 15 of 15, 16 of 16
     - 15 of 15, 16 of 16
   * - line and branch coverage, partition
     - 100%, 99.5% (213 of 214)
     - 100%, 99.5% (213 of 214; ``pvc_verdict`` line 54, README)
   * - line and branch coverage, top
     - 99.2%, 98.9% (364 of 368)
     - 98.4%, 98.1% (361 of 368; six ``pvc_apb`` branches that legal
       timing does not reach and the case default, README; bench-race-1)
   * - mutants caught, partition, all and control
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20 (survivors 9, 94, 99, 100, 110, 111)
   * - mutants caught, top, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (survivors 11, 26, 98)
   * - faults, partition and top
     - 8 of 8, 3 of 3
     - 8 of 8, 3 of 3
   * - fill-sink depth, macro 0 and macro 1
     - 15 and 1, against 15 and 13
     - 15 and 1, against 15 and 1 (``make prove-fill-depth``, fill-depth-1)

Final files against release 1.3
-------------------------------

``scripts/final_checksums.sh`` (first 16 hexadecimal digits of SHA-256, SPEF
without its ``*DATE`` line) on this build, beside release 1.3's from
``release-1.3-views.rst``:

.. list-table::
   :header-rows: 1

   * - file
     - release 1.3
     - release 1.4
   * - pvc_part final DEF, GDS, netlist
     - b04bec9bc9ed3b5f, c40ba3dc26b91ab7, 905cbc2dadbe80c6
     - ed01e8267926da22, f9a7d2a265652c8d, a5bc452b11bb818f
   * - pvc_part SPEF (every corner's view)
     - c0548ebcf8b56952
     - 8a624ed635b84051
   * - pvc_part LEF
     - 6d318133a61f62e6
     - 6d318133a61f62e6 (equal)
   * - pvc_part Liberty SS, TT, FF
     - ba459c0b7a0d1b5b, 44b4dd2873a9fe76, 64b491b7541b5746
     - 6a74a082194354e5, 846570ea234c57b0, b7848d284a5320a7
   * - pvc_top final DEF, GDS, netlist
     - 4c1c09a77e2ba726, d7b4164407144a12, b7c7047baf3fc0e0
     - 7a3f073d611c6c04, 3090db66b5916342, 8cd28e4d014877d5
   * - pvc_top SPEF (every corner's view)
     - 8aeaaa50ee1a1871
     - 7ae007d4d9b8eac8
   * - pvc_top LEF
     - 2d105bb1dfe1702c
     - 2d105bb1dfe1702c (equal)
   * - pvc_top Liberty SS, TT, FF
     - f385dfd51d11f690, 8d3e12d08773541c, 9ac3c77c254a697b
     - 9f8b9c668e5301b5, 34b9e35941d15d13, 25ffbe9e8550d13c

Both abstracts equal release 1.3's. Everything inside the blocks changes,
since both levels are laid out again from the new netlist.

Pins
----

``scripts/pin_table.py`` on both final DEFs (name, layer and rectangle of each
shape, supply shapes included) gives 448 shapes for the partition and 2,393
for the top. Against release 1.3's lists (``runs/pins/pvc_part-release-1.3.txt``
and the same script on release 1.3's top DEF) both comparisons are empty. The
bump map (``flow/pvc_top/bumps.toml``) and the grid scripts are release
1.3's.

Figures against release 1.3
---------------------------

Release 1.3's figures come from pvc_part-signoff-10, pvc_top-signoff-8,
own-checks-9, power-reports-8 and port-budgets-5; release 1.4's from this
build (pvc_part-release-1.4, pvc_top-release-1.4, the own checks above,
power-reports-9 and port-budgets-6). A slack that moved by more than 2% of the period (16.7 ps), or a
power figure by more than 2%, has its cause beside it.

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 26

   * - figure
     - release 1.3
     - release 1.4
     - cause of a move
   * - partition setup (SS) and hold (FF)
     - +10.6 ps, +12.2 ps
     - +32.2 ps, +15.2 ps
     - the worst paths are port inputs, whose budget counts from the mean
       register arrival, and move with the tree: ``rel_ready`` into
       ``u_slot_table.queue_valid[7]`` had +10.6 ps, now +55.2 ps on the
       same inputs, and ``rec_ready`` into ``u_rec_out.entry_valid[1]``
       +19.5 ps, now +32.2 ps (release-1.4-trial-4)
   * - top setup (SS) and hold (FF)
     - +11.0 ps, +21.4 ps
     - +24.3 ps, +17.2 ps
     - setup: the ECO's last repair keeps 50 ps instead of 25
       (pvc_top-flat-1); worst now ``fill_tvalid`` into
       ``u_fill_dist.ready_q``
   * - flat setup and hold, both levels together
     - +14.7 ps, +12.3 ps
     - +1.4 ps, +15.2 ps
     - the record outputs from the root node's registers, counted from a
       partition register near the hierarchy's mean (pvc_top-flat-1)
   * - top ports, worst setup at SS: ``rd_*``, ``fill_*``, ``rec_*``,
       ``act_*`` and ``rel_*``
     - +15.5, +11.0, +35.3, +17.8 ps
     - +45.5, +24.3, +31.8, +37.2 ps
     - the top's last repair keeps 50 ps of setup instead of 25
       (pvc_top-flat-1), which lifts the port inputs that lay under it
       (``rd_valid`` and ``rel_ready``)
   * - top ports, worst hold at FF: ``rd_*``, ``fill_*``, ``rec_*``,
       ``act_*`` and ``rel_*``
     - +43.8, +30.2, +22.4, +34.6 ps
     - +36.3, +17.2, +20.2, +20.6 ps
     - within 16.7 ps; the flow's hold repair aims at 20 ps
   * - ``apb_*`` and scan ports, worst hold at FF
     - +30.7, +41.4 ps
     - +23.6, +27.6 ps
     - 
   * - partition insertion from its pin, skew (SS)
     - up to 268.5 ps, 31.4 ps
     - up to 264.6 ps, 26.4 ps
     - the builder's smaller tree, 529 buffers against 628 (pin-plan-1)
   * - hierarchy insertion, skew (SS)
     - 576.6 ps, 60.3 ps
     - 570.3 ps, 62.7 ps
     - no pad buffer at the ``clk`` port (pvc_top-clock-5)
   * - top registers against the hierarchy's mean, SS and FF
     - +4.9 ps, -9.8 ps
     - +9.2 ps, -10.2 ps
     -
   * - full-load standard-cell power; clock tree
     - 72.6 mW; 21.3 mW
     - 69.9 mW; 19.0 mW
     - the partition's tree of 529 buffers against 628 (power-breakdown-4)
   * - idle and partial load, share of full load (limits 15%, 40%)
     - 6.8% (4.97 mW), 34.3%
     - 6.4% (4.50 mW), 33.9%
     - idle: the same smaller tree, which runs in idle too
   * - drop at 1.25 times full load, SRAMs at 1.8 mW, VDD and VSS (limit 3%)
     - 1.18%, 1.14%
     - 1.27%, 1.19%
     - the partition's own share, 1.731 to 2.284 mV at full load on VDD
       (u_part5), grew while its power fell; not traced further
   * - the same with the SRAM view's power (target 2.5%)
     - 1.56%, 1.51%
     - 1.66%, 1.56%
     - as above
   * - drop at full load, partition and top to it, VDD
     - 0.27%, 0.67%
     - 0.36%, 0.66%
     - as above
   * - flops behind clock gates, partition, top, hierarchy
     - 99.4%, 94.2%, 99.1%
     - 99.4%, 94.2%, 99.1%
     -
   * - SLVT share of cells, partition, top, hierarchy
     - 4.1%, 17.1%, 5.4%
     - 3.8%, 13.2%, 4.8%
     -
   * - sign-off drop, partition and top
     - 0.20%, 0.83%
     - 0.15%, 0.82%
     -
   * - timing views against the flat netlists, partition and top
     - 0.6 ps, 0.3 ps
     - 0.5 ps, 0.5 ps
     -
   * - partition views inside the top, SS and FF
     - 1.9 ps, 1.7 ps
     - 2.8 ps, 1.7 ps
     -
   * - fill-sink depth, macro 0 and macro 1, of 16
     - 15 and 1
     - 15 and 1
     -
   * - mutants caught, partition and top
     - 29 of 30, 28 of 30
     - 29 of 30, 28 of 30
     -
   * - branch coverage, partition and top
     - 99.5%, 98.9%
     - 99.5%, 98.1%
     - the bench's APB master no longer drives at the clock edge
       (bench-race-1)
   * - spare reach, partition and top
     - 36.8 um (65.1 um over the sets left unused by the change), 87.8 um
     - 36.6 um, 87.8 um
     - the rule is in the RTL, so no spare set is taken
   * - synthesized cells, partition and top
     - 23,454, 12,886
     - 23,454, 12,886
     -
   * - cell area, partition and top
     - 5,895.5 um2, 4,095.9 um2
     - 5,785.5 um2, 4,091.7 um2
     - the partition's smaller clock tree
   * - die areas
     - 25,964.5 um2, 290,000 um2
     - 25,964.5 um2, 290,000 um2
     -
