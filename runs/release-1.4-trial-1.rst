Release 1.4 trial 1: the main line laid out again and signed off
================================================================

A clean checkout of commit 374ed75 (the saturated-count rule in the RTL, the
top's constraints read after the extraction, pvc_top-clock-3), with an empty
build folder:

::

  $ make signoff SIGNOFF_JOBS=10 THREADS=8
  make: *** [Makefile:396: signoff] Error 1

The layouts of both levels took about 6 minutes, and the whole run 98
minutes. The final DEF files equal those of a build at four and six threads,
byte for byte. The bench was release 1.3's, with its case folder back at
``tests/cases/``.

::

  SIGNOFF FAIL pvc_part (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels
        fail handoff/pvc_part_spares.csv: differs from build/pvc_part/final_spares.csv
  SIGNOFF FAIL pvc_top (not signed off): 30 passed; failed: rebuilt, levels; not applicable: frozen, antenna
        fail handoff/pvc_top_spares.csv: differs from build/pvc_top/final_spares.csv
        fail levels pvc_part: .../pvc_part-full/report.json says FAIL
  PASS check-flat-timing: worst setup +11.5 ps, worst hold +7.1 ps over 4 of 4 corner and mode sessions
  FAIL check-clock-tree: partitions 279.6 ps from their pins with 35.2 ps skew (limits 350 and 80), hierarchy 609.1 ps from clk with 69.2 ps skew (limits 595 and 100)
  PASS check-scan-shift: 4 partition and 36 top chains, longest 2293 flops
  PASS check-reset-x: control outputs after reset on RTL and routed netlists of both levels
  PASS check-floorplan-final: 0 rules failed at the two levels
  PASS check-gating: partition 99.4%, top 94.2%, hierarchy 99.1% of flops behind a clock gate, limit 92%
  PASS check-slvt: partition 5.1%, top 18.3%, hierarchy 6.5% of cells SLVT, limit 35%
  PASS check-power: idle 6.6% and partial 34.2% of full-load standard-cell power (69.6 mW), limits 15% and 40%, 0 SRAM enables in idle partitions
  PASS check-gate-windows: every top gate closed in each idle window of idle gated and open for the first transfer after it
  PASS check-fill-depth: ... highest macro 0 15 (backlog), macro 1 1 (workload)
  PASS check-views: LEF and Liberty of both levels against their layouts, arcs within 5 ps of the flat netlists, alone and in the top

The spare maps differ because the layouts are new; the candidate build
writes them (``make spare-maps``) and the release commit holds them. The
top's ``levels`` item follows the partition's verdict. Every other sign-off
check passed at both levels, DRC and LVS included.

The miss: hierarchy clock insertion
-----------------------------------

The Specification's 595 ps from the top's clock root is missed by 14.1 ps.
The own check measures on the sign-off extraction (SS):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (pvc_part-signoff-10, pvc_top-signoff-8)
     - trial 1
   * - partition clk pins, from the top's clk
     - 307.7 to 319.4 ps
     - 315.4 to 349.7 ps
   * - partition insertion, mean of the copies
     - 261.5 to 268.5 ps
     - 271.0 to 279.6 ps
   * - hierarchy, mean (spread)
     - 576.6 ps (60.3 ps)
     - 609.1 ps (69.2 ps)
   * - top registers against the hierarchy's mean, SS and FF
     - +4.9 ps, -9.8 ps
     - -4.9 ps, -5.4 ps

Both parts grew. The partition's own tree, built from the new netlist, has
688 clock buffers where release 1.2's had 628 (584 leaf buffers against
507), and its view gives a mean insertion of 267.8 ps at a pin slew of 0
against 254.7 ps, and a greatest of 286.1 ps against 272.1 ps. The top's tree
builder balances the top's registers against the partitions' registers, and
it built the tree with its shortest path, to the partition pins, at 344.7 ps
against 310.0 ps (top registers up to 663.3 against 603.4 ps, on the
placement's estimate), with fewer levels (5 to 14 against 7 to 17) and trunk
stages of 56 to 85 ps each where release 1.2's took 23 to 41 ps. Release 1.2's
top then added one pad buffer at the port to reach the plan's 595 ps on the
estimate, which routed at 576.6 ps; this tree starts above it, and neither the
pad step nor the repair stage's balance can take latency out. The cause of
the slower trunk is not yet found, so no attempt has been made.

Other figures against release 1.3
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - trial 1
   * - partition setup, hold (sign-off)
     - +10.6 ps, +12.2 ps
     - +16.6 ps, +12.2 ps
   * - top setup, hold (sign-off)
     - +11.0 ps, +21.4 ps
     - +17.7 ps, +10.1 ps
   * - flat setup, hold
     - +14.7 ps, +12.3 ps
     - +11.5 ps, +7.1 ps
   * - full-load standard-cell power
     - 72.6 mW
     - 69.6 mW
   * - idle, partial load
     - 6.8%, 34.3%
     - 6.6%, 34.2%
   * - SLVT share of the hierarchy
     - 5.4%
     - 6.5%
   * - partition cell area, synthesized cells
     - 5,895.5 um2, 23,454
     - 5,782.9 um2, 23,454
   * - spare sets, farthest row point
     - 17 unused of 19, 65.1 um (partition); 22, 87.8 um (top)
     - 19 of 19, 36.6 um; 22 of 22, 87.8 um
   * - mutants caught, partition and top
     - 29 of 30 and 15 of 20; 28 of 30 and 19 of 20
     - the same
   * - coverage, partition branches
     - 213 of 214
     - 213 of 214 (``pvc_verdict`` line 54, else)

The partition's pins moved: the pin placer ran again on the new netlist, and
384 of the 448 pin shapes stand elsewhere along the same edges, on the same
layers (the ``clk`` pin 2.1 um west). The top's ports that face the
partitions moved with them (915 of 2,393 shapes, of ``rd_*``, ``fill_*``,
``rec_*``, ``act_*`` and ``apb_*``); ``clk`` and ``pclk`` did not. These figures are of a trial; the release record repeats them on
the release build.
