Release 1.4 trial 4: the candidate build with the top's flow fixes
==================================================================

A clean checkout of commit d7af9cf (the pin plans, the spare maps of
76a88a7, the pad rule of pvc_top-clock-5 and the reset branch and ECO
margin of pvc_top-flat-1), with an empty build folder, at THREADS=8:

::

  $ make signoff SIGNOFF_JOBS=8 THREADS=8

Both levels' final DEFs and netlists equal those of the dev builds of the
same flow (pvc_top-flat-1 for the top, pin-plan-1 for the partition), and
the partition's equal release-1.4-trial-3's. Both levels' pins and
abstracts equal release 1.3's, and the spare maps that the build wrote equal
the committed ones, which sign-off's ``rebuilt`` check confirmed at both
levels.

The partition:

::

  FAIL  record       23 of 24 items passed
          fail setup_slack_ns: 0.032187, recorded as 0.010559 (within 0.0167)
  SIGNOFF FAIL pvc_part (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

The top:

::

  ERROR rtl          0 of 1 items passed, 12 s
          error run: yosys exited with 1: .../layout/final.v:88140: ERROR: Cannot add cell `\ready_reset_buffer' because a signal with the same name was already created at ...
  (the same error in structure, crossings, equiv, power, ir and the final netlist's gatesim item)
  PASS  drc          3 of 3 items passed, 2852 s
  FAIL  levels       0 of 1 items passed   (the partition's report says FAIL)
  FAIL  record       22 of 23 items passed   (power_mw not measured)
  SIGNOFF FAIL pvc_top (not signed off): 23 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, levels, record; not applicable: frozen, antenna

The top's place stage had named the reset branch's new buffer and its net
both ``ready_reset_buffer``, so the written netlist declared a wire and a
cell of one name, which sign-off's netlist reader refuses; every check that
reads the top's final netlist through it stopped. The layout itself was not
at fault: the checks that read the DEF, the extraction and the timing passed,
DRC included. The net is named ``ready_reset_buffer_out`` from fd95b01 on,
and trial 5 builds that commit.

The eleven own checks were run from the main checkout on this build's two
sign-off folders while the top's DRC ran, and all passed (the make signoff
had reached the seventh when it was stopped for trial 5):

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

The partition's only failure is the ``record`` check, as in trial 3: its
setup slack, +32.2 ps, is more than 2% of the period above release 1.3's
recorded +10.6 ps, and this build ran without ``--record``.

Figures
-------

Release 1.3's column comes from pvc_part-signoff-10, pvc_top-signoff-8 and
own-checks-9. Full-load power is 3.7% lower, from the partition's smaller
clock tree (power-breakdown-4).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - this build
   * - partition setup (SS) and hold (FF)
     - +10.6 ps, +12.2 ps
     - +32.2 ps, +15.2 ps
   * - top setup (SS) and hold (FF)
     - +11.0 ps, +21.4 ps
     - +24.3 ps, +17.2 ps
   * - flat setup and hold
     - +14.7 ps, +12.3 ps
     - +1.4 ps, +15.2 ps
   * - hierarchy insertion and skew (SS)
     - 576.6 ps, 60.3 ps
     - 570.3 ps, 62.7 ps
   * - partition insertion from its pin and skew (SS)
     - up to 268.5 ps, 31.4 ps
     - up to 264.6 ps, 26.4 ps
   * - power at full load, idle and partial share
     - 72.6 mW, 6.8%, 34.3%
     - 69.9 mW, 6.4%, 33.9%
   * - SLVT share, partition, top, hierarchy
     - 4.1%, 17.1%, 5.4%
     - 3.8%, 13.2%, 4.8%

The partition's worst setup path moved: in release 1.2's layout it was the
``rel_ready`` input into ``u_slot_table.queue_valid[7]`` (+10.6 ps), and the
``rec_ready`` input into ``u_rec_out.entry_valid[1]`` had +19.5 ps; here the
``rel_ready`` inputs have +55.2 ps and ``rec_ready`` into
``u_rec_out.entry_valid[1]`` is the worst at +32.2 ps (release 1.2's figures
from a timing-only sign-off run on the build of 25fa4d8 recorded in
release-1.3-views). Both are port inputs, whose budget counts from the
registers' mean clock arrival, so they move with the partition's tree, which
the builder made with 529 buffers here against 628 (pin-plan-1).
The top's worst setup is the ``fill_tvalid`` input into
``u_fill_dist.ready_q`` and its worst hold ``fill_tdata[18]`` into
``u_fill_dist.port_beat[18]``; the record outputs, which bind in flat
timing, have +86.6 ps in the top's own sign-off.
