Release notes
=============

Release 1.5
-----------

Release 1.5 is commit 4340779, built from the build files of 5b7cf1c. It
mends a fault of slot tracking and holds the hierarchy's clock arrival to the
neighbours' from both sides. Both levels are laid out again at release 1.4's
outlines, floorplan and pins.

One ``make signoff`` from a clean checkout gave SIGNOFF PASS at both levels,
with all eleven own checks passing (runs pvc_part-signoff-12,
pvc_top-signoff-10, own-checks-11), and ``signoff run --release`` passed at
both levels on the same build (pvc_part-release-1.5, pvc_top-release-1.5).
The release record is ``runs/release-1.5.rst``.

* A codeword counts for its slot only if no fill packet started the slot anew
  between its first beat and its record (Interface, section "Slot states and
  completion"). Release 1.4 compared a one-bit use flag, so a codeword whose
  beats spanned two refills of its slot counted for the third use with counts
  against earlier data (design review row 31, slot-restart-1). The slot table
  now signals each accepted fill start, and both lanes clear the ready bit of
  every codeword tag of that slot; the use flags are gone. The hazards run
  reads such a codeword, and stale reads meet the restart in every place of
  the lane (bench-restart-1).
* ``check-clock-tree`` holds the hierarchy's mean arrival at SS to 595 ps
  within 8 ps both ways (Specification, section "Clock tree"), and the top's
  ECO stage pads the ``clk`` port again on the extraction and sizes the last
  pad and the root buffer together (pvc_top-clock-6). Release 1.4's
  hierarchy came 24.7 ps early (design review row 32).
* The reset synchronizer's scan load hangs on a buffer of its own, which hold
  repair can reach, and the top's ECO stage repairs hold once more on the
  extraction where it still misses (release-1.5-trial-1).
* Interface and Specification state twelve rules that they left open and
  correct the lane order when both lanes end in one cycle.

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.4
     - release 1.5
     - runs
   * - partition setup and hold
     - +32.2 ps, +15.2 ps
     - +26.4 ps, +19.9 ps
     - pvc_part-signoff-11, pvc_part-signoff-12
   * - top setup and hold
     - +24.3 ps, +17.2 ps
     - +24.6 ps, +17.8 ps
     - pvc_top-signoff-9, pvc_top-signoff-10
   * - flat setup and hold
     - +1.4 ps, +15.2 ps
     - +28.7 ps, +10.8 ps
     - own-checks-10, own-checks-11
   * - hierarchy insertion and skew
     - 570.3 ps, 62.7 ps
     - 596.5 ps, 46.9 ps
     - own-checks-10, own-checks-11
   * - top registers against the hierarchy's mean, SS and FF
     - +9.2 ps, -10.2 ps
     - +3.3 ps, -10.7 ps
     - own-checks-10, own-checks-11
   * - full-load power, idle and partial share
     - 69.9 mW, 6.4%, 33.9%
     - 74.3 mW, 6.4%, 34.2%
     - power-reports-9, power-reports-10
   * - drop at 1.25 times full load, VDD and VSS (limit 3%)
     - 1.27%, 1.19%
     - 1.20%, 1.18%
     - power-reports-9, power-reports-10
   * - SLVT share, partition and top
     - 3.8%, 13.2%
     - 3.9%, 20.3%
     - own-checks-10, own-checks-11
   * - partition and top abstracts, pins and bump map
     - (base)
     - equal
     - release-1.5

Open items: see the README. Surviving mutants top 25 and partition 109 are
test gaps of the release's bench, closed on the main line after it
(bench-restart-2, bench-restart-3).

Release 1.4
-----------

Release 1.4 is commit 2cc1d76, built from fd95b01. It carries release
1.3's verdict rule in the RTL (Interface, section "Verdict rule"), so both
levels are laid out again from that RTL, at release 1.2's outlines and
floorplan. The function is release 1.3's. The pins of both levels are
release 1.3's, held by pin plans that the floorplan stages read, so both
abstracts are byte-equal to release 1.3's, and the bump map is unchanged.

One ``make signoff`` from a clean checkout of fd95b01 gave SIGNOFF PASS at
both levels, with all eleven own checks passing (runs pvc_part-signoff-11,
pvc_top-signoff-9, own-checks-10), and ``signoff run --release`` passed at
both levels on the same build (pvc_part-release-1.4, pvc_top-release-1.4).
The release record is ``runs/release-1.4.rst``.

* The saturated-count rule is in ``rtl/pvc_verdict.sv`` and the model, and
  the change's folder ``eco/saturated_relocate`` is gone from the main line.
  Its three faults are in the partition's sign-off fault list.
* Pin plans: ``flow/pvc_part/pin_plan.txt`` and ``flow/pvc_top/pin_plan.txt``
  hold release 1.3's pins, and the floorplan stages place every port from
  them; ``make pin-plan`` writes a new plan by the pin placer for a new
  outline (pin-plan-1).
* The top's clock tree leaves out a pad buffer that would overshoot the
  595 ps target (pvc_top-clock-5). The gate that forces ``fill_tready`` low
  takes the reset from a branch of its own, and the top's last repair keeps
  50 ps of setup, since flat timing reads the top's output paths up to 24 ps
  tighter than the flow (pvc_top-flat-1).
* The partition's clock tree has 529 buffers against 628, and full-load
  standard-cell power is 69.9 mW against 72.6 mW (power-breakdown-4).
* The Specification gives macro 1's fill-sink bound of one entry with its
  proof (``make prove-fill-depth``, fill-depth-1), and the bench's APB master
  drives 1 ns after the ``pclk`` edge (bench-race-1).

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.3
     - release 1.4
     - runs
   * - partition setup and hold
     - +10.6 ps, +12.2 ps
     - +32.2 ps, +15.2 ps
     - pvc_part-signoff-10, pvc_part-signoff-11
   * - top setup and hold
     - +11.0 ps, +21.4 ps
     - +24.3 ps, +17.2 ps
     - pvc_top-signoff-8, pvc_top-signoff-9
   * - flat setup and hold
     - +14.7 ps, +12.3 ps
     - +1.4 ps, +15.2 ps
     - own-checks-9, own-checks-10
   * - hierarchy insertion and skew
     - 576.6 ps, 60.3 ps
     - 570.3 ps, 62.7 ps
     - own-checks-9, own-checks-10
   * - top registers against the hierarchy's mean, SS and FF
     - +4.9 ps, -9.8 ps
     - +9.2 ps, -10.2 ps
     - own-checks-9, own-checks-10
   * - full-load power, idle and partial share
     - 72.6 mW, 6.8%, 34.3%
     - 69.9 mW, 6.4%, 33.9%
     - power-reports-8, power-reports-9
   * - drop at 1.25 times full load, VDD and VSS (limit 3%)
     - 1.18%, 1.14%
     - 1.27%, 1.19%
     - power-reports-8, power-reports-9
   * - partition and top abstracts, pins and bump map
     - (base)
     - equal
     - release-1.4

Open items:

* Flat setup stands at +1.4 ps on ``rec_tdata[80]``. Its register, inverter
  and port buffer are small RVT cells that the top's repair left although its
  own figure for the path lay inside its margin (pvc_top-flat-1).
* The top's registers sit 9.2 ps after the hierarchy's mean at SS and
  10.2 ps before it at FF.
* The partition's own share of the drop at full load rose from 1.731 mV to
  2.284 mV (u_part5, VDD) while its power fell; the cause is not traced
  (power-reports-9).
* The surviving mutants (top 11, 26, 98; partition 9, 94, 99, 100, 110, 111)
  stand with their reasons (Specification, section "Mutants that no port
  shows"), and six ``pvc_apb`` branches and the partition's one branch with
  theirs (README).

Release 1.3
-----------

Release 1.3 is commit 25fa4d8. It changes the verdict rule: a saturated
count in any state, at either reference, checked or not, makes the codeword's
verdict relocate (Interface, section "Verdict rule"). Under releases 1.0 to
1.2 a state whose check-mask bit is 0 never set the verdict, so a codeword
with more than 1,023 flips in a masked state could pass. The change is made as
a taped-out block takes one, in metal alone on the spare cells of release
1.2's routed partition, and lives in ``eco/saturated_relocate``
(Specification of commit 25fa4d8, section "Saturated count relocates
(release 1.3)"; in later commits, section "Verdict rule by release").

One ``make signoff`` from a clean checkout of a524d1a, whose build files
release 1.3 keeps, built release 1.2's layouts from the frozen files,
applied the change, and gave SIGNOFF PASS with the change's configurations
at both levels, with all eleven own checks passing on the patched build (runs
pvc_part-signoff-10, pvc_top-signoff-8, own-checks-9). ``signoff run
--release`` then passed at both levels on the same build (runs
pvc_part-release-1.3 and pvc_top-release-1.3). The release record is
``runs/release-1.3.rst``.

* The frozen RTL, bench, model, cases, flow scripts and sign-off
  configurations are release 1.2's, and ``make`` builds release 1.2's
  partition and top from them, byte-equal in final DEF, GDS and netlist to
  the release 1.2 build (``runs/release-1.3.rst``). ``make signoff-base``
  signs them off as release 1.2.
* The change's patch moves the verdict unit, the reference model, the cases
  and the bench to the new rule in a copy under ``build/``. The bench gains
  directed tests on both lanes and both references and a coverage bin for a
  saturated masked state; its ``hazards`` and ``vectors`` runs fail on release
  1.2's RTL and pass on the patched RTL.
* The ECO stage gains ``design_pin_connect``, which moves an input pin of a
  design cell. The change takes seven spare cells in sets 7 and 14 and moves
  four design pins, and sign-off counts no cell added, removed, moved or
  resized, and 22 nets rerouted.
* The change's own spare map marks the seven spares, and the farthest row
  point from a complete unused set is 65.1 um, over the base's 50 um.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.2
     - release 1.3
     - runs
   * - verdict rule
     - a masked state never sets the verdict
     - a saturated count in any state relocates
     - Interface, section "Verdict rule"
   * - partition cells added, removed, moved, resized; nets rerouted
     - (base)
     - 0, 0, 0, 0; 22
     - pvc_part-signoff-10 (frozen)
   * - top cells and nets changed
     - (base)
     - none
     - pvc_top-signoff-8 (frozen)
   * - spares taken; complete unused sets; farthest row point (limit 50 um)
     - none; 19; 36.8 um
     - 7; 17; 65.1 um
     - flow logs of pvc_part-signoff-9, ECO stage log of the release build
   * - worst patched path, setup at SS and hold at FF
     - +54.9 ps, +47.1 ps (lane 0's relocate bit)
     - +23.0 ps, +49.9 ps
     - pvc_part-signoff-9, ``make saturated-paths`` on pvc_part-signoff-10
   * - partition setup and hold
     - +10.6 ps, +12.2 ps
     - +10.6 ps, +12.2 ps
     - pvc_part-signoff-9, pvc_part-signoff-10
   * - top setup and hold
     - +11.0 ps, +21.4 ps
     - +11.0 ps, +21.4 ps
     - pvc_top-signoff-7, pvc_top-signoff-8
   * - flat setup and hold
     - +14.4 ps, +12.3 ps
     - +14.7 ps, +12.3 ps
     - own-checks-8, own-checks-9
   * - full-load standard-cell power; idle and partial load shares
     - 72.7 mW; 6.8%, 34.3%
     - 72.6 mW; 6.8%, 34.3%
     - power-reports-7, power-reports-8
   * - drop at 1.25 times full load, SRAMs at 1.8 mW, VDD and VSS
     - 1.18%, 1.15%
     - 1.18%, 1.14%
     - power-reports-7, power-reports-8
   * - sign-off drop, partition and top
     - 0.20%, 0.83%
     - 0.20%, 0.83%
     - pvc_part-signoff-9/10, pvc_top-signoff-7/8
   * - mutants caught, partition and top
     - 29 of 30, 15 of 20; 28 of 30, 19 of 20
     - the same, with the same survivors
     - pvc_part-signoff-9/10, pvc_top-signoff-7/8
   * - partition lines and branches covered
     - 452 of 452, 213 of 214
     - 452 of 452, 213 of 214
     - pvc_part-signoff-9/10
   * - timing views against the flat netlists, most optimistic
     - partition 0.6 ps, top 0.3 ps
     - partition 0.6 ps, top 0.3 ps
     - own-checks-8, own-checks-9

Open in release 1.3
~~~~~~~~~~~~~~~~~~~

* The farthest row point of the partition from a complete unused spare set is
  65.1 um (at its west edge), over the 50 um that release 1.2 keeps, because
  the change took sets 7 and 14 (ECO stage log, ``runs/release-1.3.rst``).
* Sign-off's draw of mutants put none on the changed line of the verdict unit.
  Three faults plant that line wrong in the patched copy (the old rule, both
  terms required, the other lane's counts), and the bench catches each
  (faults check of the change's partition configuration).
* The old hold gates of the two relocate bits and their hold buffers stay in
  the layout without a load, since a metal-only change removes no cell.
* The patch's hunk of ``tests/cases/README.rst`` says that the ``vectors``
  run reads ``tests/cases/`` under its working folder by default. In the
  patched copy the default is the copy's own case folder, as the bench's
  source gives it.
* The make rules that build the change's folders through the frozen rules
  see the change's synthesis targets twice, once from the frozen rules, and
  make warns that it overrides those recipes. It keeps the change's own,
  which it reads last, and those targets are already built when the rules
  run, so the warnings change nothing.
* The open items of release 1.2 stand: the top's registers against the
  hierarchy's mean arrival, the sign-off offset of the fill inputs, the
  partition's setup margin spent on clock power, the fill-sink depth of macro
  1 that the bench reaches, and the surviving mutants (partition 9, 94, 99,
  100, 110, 111 and top 11, 26, 98, outside the change's lines).

Release 1.2
-----------

Release 1.2 is commit c59a51d. It is the base for metal-only changes: it
lowers full-load power, leaves margin in the static drop with the SRAM view's
own power, and carries spare cells at both levels. The RTL and the testbench
are those of release 1.0.

One ``make signoff`` from a clean checkout of c59a51d gave SIGNOFF PASS at
both levels with all eleven own checks passing (runs pvc_part-signoff-9,
pvc_top-signoff-7, own-checks-8), and ``signoff run --release`` then passed
at both levels on the same build (runs pvc_part-release-1.2 and
pvc_top-release-1.2). The release record is ``runs/release-1.2.rst``. The
design, flow and testbench files of c59a51d are those of 262d4ac, which
corrects the top's view writer. The candidate before it, 8530fe3, built the
same final DEF, GDS and netlists and passed both release runs, but its top
FF timing view was 5.9 ps optimistic on the setup of ``rel_ready``, against
the 5 ps of ``check-views`` (own-checks-6).

* Before the partition's clock tree is built, its clock gates that share the
  clock, the enable and the source of the test enable are merged, which
  leaves 253 of 839 gates, and its leaves are built to 65 ps at SS
  (pvc_part-clock-2). One copy's clock buffers and gates take 2.36 mW
  against 3.99 mW in release 1.1 (power-breakdown-1, power-breakdown-3).
* Hold repair keeps setup slack, 20 ps in the partition and 30 ps in the
  top's repair on the extraction, because sign-off counts the fill inputs'
  budget from a register about 15 ps later than the flow (pvc_top-clock-2).
  The top's balance leaves out branch buffers that would take its registers
  past the 595 ps target less 5 ps.
* The top's M8 straps are 2.0 um wide at a 6.08 um pitch, and an M7 pair
  stands astride each partition's centre line over its supply pins
  (pvc_top-grid-1).
* Both levels carry spare sets: 19 in the partition and 22 in the top, each
  of two NAND2, two NOR2, two inverters, AOI22, OAI22, XNOR2, a buffer and
  two scan flops with tied inputs, on no chain and off the clock tree. The
  flow hands off a spare map for each level, and ``make spare-trial`` runs
  the metal-only ECO stage for the next change (spare-trial-1).
* ``make power-breakdown`` splits full-load power by group, clock-tree
  section and unit (power-breakdown-1, power-breakdown-3), and the power
  reports hold the drop with the SRAM view's own power to 2.5% in a note
  beside the specified figures.
* The top's timing view gives each full adder's sum arcs their delay through
  the carry output, which the timing model otherwise leaves out (262d4ac).

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.1
     - release 1.2
     - runs
   * - full-load standard-cell power (target 78.0 mW)
     - 86.6 mW
     - 72.7 mW
     - power-reports-5, power-reports-7
   * - of which the top, the partitions
     - 10.6 mW, 76.1 mW
     - 9.9 mW, 62.8 mW
     - power-reports-5, power-reports-7
   * - clock tree
     - 35.1 mW
     - 21.3 mW
     - power-reports-5, power-reports-7
   * - partitions by group: clock buffers, clock gates, register clock
       pins, rest of registers, combinational, leakage
     - 24.9, 7.0, 12.5, 11.5, 17.5, 2.6 mW
     - 17.0, 1.8, 12.5, 11.5, 17.9, 2.0 mW
     - power-breakdown-1, power-breakdown-3
   * - top by group, in the same order
     - 2.0, 0.3, 0.8, 0.7, 6.3, 0.5 mW
     - 1.7, 0.3, 0.8, 0.7, 6.0, 0.5 mW
     - power-breakdown-1, power-breakdown-3
   * - idle and partial load, share of full load (limits 15%, 40%)
     - 6.6%, 33.5%
     - 6.8%, 34.3%
     - power-reports-5, power-reports-7
   * - drop at full load, partition and top to it, VDD
     - 0.31%, 1.40%
     - 0.28%, 0.67%
     - power-reports-5, power-reports-7
   * - drop at 1.25 times full load, SRAMs at 1.8 mW, VDD and VSS (limit 3%)
     - 2.13%, 2.02%
     - 1.18%, 1.15%
     - power-reports-5, power-reports-7
   * - the same with the SRAM view's power (target 2.5%)
     - 2.88%, 2.74%
     - 1.56%, 1.52%
     - power-reports-5, power-reports-7
   * - sign-off drop, partition and top
     - 0.19%, 1.64%
     - 0.20%, 0.83%
     - pvc_part-signoff-6/9, pvc_top-signoff-5/7
   * - partition setup and hold
     - +42.4 ps, +15.5 ps
     - +10.6 ps, +12.2 ps
     - pvc_part-signoff-6, pvc_part-signoff-9
   * - top setup and hold
     - +13.0 ps, +13.2 ps
     - +11.0 ps, +21.4 ps
     - pvc_top-signoff-5, pvc_top-signoff-7
   * - flat setup and hold
     - +7.7 ps, +15.4 ps
     - +14.4 ps, +12.3 ps
     - own-checks-5, own-checks-8
   * - partition insertion and skew, SS
     - 282.4 ps, 29.6 ps
     - 268.5 ps, 31.4 ps
     - own-checks-5, own-checks-8
   * - hierarchy insertion and spread, SS
     - 587.3 ps, 47.9 ps
     - 576.6 ps, 60.3 ps
     - own-checks-5, own-checks-8
   * - top registers against the hierarchy's mean, SS and FF
     - -1.8 ps, -7.3 ps
     - +4.9 ps, -9.8 ps
     - own-checks-5, own-checks-8
   * - flops behind clock gates, hierarchy; SLVT share
     - 99.6%; 6.4%
     - 99.1%; 5.4%
     - own-checks-5, own-checks-8
   * - placed cells and cell area, partition
     - 32,382, 5,907.7 um2
     - 33,825, 5,895.5 um2
     - pvc_part-signoff-6, pvc_part-signoff-9
   * - placed cells and cell area, top
     - 31,761, 4,147.0 um2
     - 31,607, 4,095.9 um2
     - pvc_top-signoff-5, pvc_top-signoff-7
   * - spare sets and cells, partition; farthest row point (limit 50 um)
     - none
     - 19 sets, 266 cells (0.79%); 36.8 um
     - flow logs of pvc_part-signoff-9
   * - spare sets and cells, top; farthest row point (limit 100 um)
     - none
     - 22 sets, 308 cells (0.97%); 87.8 um
     - flow logs of pvc_top-signoff-7
   * - timing views against the flat netlists, most optimistic
     - partition 0.6 ps, top 4.3 ps
     - partition 0.6 ps, top 0.3 ps (5.9 ps at FF in the candidate 8530fe3)
     - own-checks-5, own-checks-8 (own-checks-6)

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

* The top's own registers sit 9.8 ps before the hierarchy's mean arrival at
  FF (own-checks-8), 2.5 ps further than in release 1.1, and 4.9 ps after it
  at SS. The causes are those of release 1.1: the two trees scale unlike
  between SS and FF, and branch buffers that would bring the top's
  registers to the latest partition are now left out where they would take
  the hierarchy past its target.
* Sign-off reads the setup of the top's fill inputs about 15 ps lower than
  the flow's own timing: both count the inputs' 450 ps budget from the
  register whose clock arrival lies nearest the mean, but sign-off takes one
  that is clocked about 15 ps later at SS (pvc_top-clock-2). The top's hold
  repair on the extraction now keeps 30 ps of setup slack to absorb it, and
  sign-off reads +11.0 ps on these inputs (pvc_top-signoff-7,
  port-budgets-4); the flow's own figure is not a safe guide for them.
* The partition's setup slack is +10.6 ps against +42.4 ps in release 1.1.
  It was spent on clock power: a tree held to 30 ps of skew gave +39 ps but
  cost 0.7 mW a copy (pvc_part-clock-2).
* The open items of release 1.0 on the fill-sink depth of macro 1 (the bench
  reaches 1 of the 13 entries then derived) and the surviving mutants (top
  11, 26, 98; partition 9, 94, 99, 100, 110, 111) stand unchanged, as the RTL
  and the testbench are unchanged.

Release 1.2 keeps every estimate of release 1.0. Releases 1.1 and 1.0 stay
buildable from commits de71ae4 and 6b08dba with ``make signoff`` on a clean
checkout.

Release 1.1
-----------

Release 1.1 is commit de71ae4. It changes the layout only: the RTL and the
testbench are those of release 1.0. One ``make signoff`` from a clean checkout
gave SIGNOFF PASS at both levels with every own check passing (runs
pvc_part-signoff-6, pvc_top-signoff-5, own-checks-5), and ``signoff run
--release`` then passed at both levels on the same build (runs
pvc_part-release-1.1 and pvc_top-release-1.1). The release record is
``runs/release-1.1.rst``.

* The partition's grid has strap pairs at the row ends beside the macros
  (pvc_part-grid-2), and the specification's drop split is again 0.5% for the
  partition and 1.9% for the top.
* The top's clock tree step balances the partitions against the top's own
  registers from the insertion that the partition's views step measures on
  the partition built in the same run, and the ECO stage repeats that on the
  extracted layout (pvc_top-clock-1). The flow's extraction runs in OpenROAD
  with the kit's via resistances, as sign-off's does.
* The partition's root clock buffer stands under its ``clk`` pin, and every
  port buffer of both levels is held at its pin, so that the timing views
  describe the clock and port entries (views-2, views-3). ``check-views``
  judges the partition's views inside the top with the same 5 ps bound.
* The ECO stage of the top takes out hold buffers that earlier stages put on
  read-return and near-critical setup paths on estimated clocks, and repairs
  hold again on the extraction.
* The power reports give the drop with the SRAM view's own power beside the
  specified figure (power-reports-5), and the integration notes give the
  reason for the synthesis warning SV-276 with its proof (lane-index-1).

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.0
     - release 1.1
     - runs
   * - partition drop at full load, VDD and VSS
     - 0.48%, 0.51%
     - 0.31%, 0.25%
     - power-reports-3, power-reports-5
   * - top drop to the partition pins at full load, VDD and VSS
     - 1.39%, 1.36%
     - 1.40%, 1.36%
     - power-reports-3, power-reports-5
   * - summed at full load, VDD and VSS
     - 1.88%, 1.87%
     - 1.71%, 1.62%
     - power-reports-3, power-reports-5
   * - summed at 1.25 times full load, VDD and VSS (limit 3%)
     - 2.35%, 2.34%
     - 2.13%, 2.02%
     - power-reports-3, power-reports-5
   * - the same with the SRAM view's own power (not judged)
     - 3.09%, 3.05%
     - 2.88%, 2.74%
     - power-reports-4, power-reports-5
   * - partition sign-off drop, VDD and VSS (limit 0.5%)
     - 0.21%, 0.20%
     - 0.18%, 0.19%
     - pvc_part-signoff-5, pvc_part-signoff-6
   * - partition setup and hold
     - +44.7 ps, +16.4 ps
     - +42.4 ps, +15.5 ps
     - pvc_part-signoff-5, pvc_part-signoff-6
   * - top setup and hold
     - +10.4 ps, +18.0 ps
     - +13.0 ps, +13.2 ps
     - pvc_top-signoff-4, pvc_top-signoff-5
   * - flat setup and hold
     - +9.4 ps, +15.2 ps
     - +7.7 ps, +15.4 ps
     - own-checks-4, own-checks-5
   * - top registers against the hierarchy's mean, SS and FF
     - -1.0 ps, -6.5 ps
     - -1.8 ps, -7.3 ps
     - own-checks-4, own-checks-5
   * - hierarchy insertion and spread, SS
     - 588.5 ps, 59.5 ps
     - 587.3 ps, 47.9 ps
     - own-checks-4, own-checks-5
   * - partition insertion and skew, SS
     - 274.8 ps, 32.9 ps
     - 282.4 ps, 29.6 ps
     - own-checks-4, own-checks-5
   * - partition views inside the top, most optimistic, SS and FF
     - 7.1 ps, 11.8 ps (not judged)
     - 2.0 ps, 1.4 ps (judged, 5 ps)
     - own-checks-4, own-checks-5
   * - each level's view alone, most optimistic
     - partition 0.5 ps, top 4.6 ps
     - partition 0.6 ps, top 4.3 ps
     - own-checks-4, own-checks-5
   * - full-load standard-cell power, with SRAMs at 1.8 mW
     - 86.3 mW, 172.7 mW
     - 86.6 mW, 173.0 mW
     - power-reports-3, power-reports-5

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

* The top's own registers sit 7.3 ps before the hierarchy's mean arrival at
  FF (own-checks-5), because the top's tree and the partitions' trees do not
  scale alike between SS and FF, and the balance aims at the mean of the two
  corners. At SS they sit 1.8 ps before it. The copies at the ends of the
  die, ``u_part0`` and ``u_part7``, come out of the tree builder up to 27 ps
  after the top's registers, which a buffer cannot take back. A buffer on
  each of the top's branches, which would bring the top's registers to them,
  delays those registers by 37 to 59 ps, more than the hierarchy's 595 ps
  leaves. In the routed hierarchy they sit 10 ps after the
  top's registers (pvc_top-clock-1, own-checks-5).
* Flat setup is 1.7 ps lower than in release 1.0 (+7.7 ps on ``fill_tdata``
  inputs) and the top's hold 4.8 ps lower (+13.2 ps), because the final hold
  repair spends setup slack down to 12 ps on port paths that are both the
  latest and the earliest input of their register (pvc_top-clock-1).
* With the SRAM view's own power (3.24 mW per active macro against the
  specified 1.8 mW) the drop at 1.25 times full load leaves 0.12% (0.8 mV)
  of the 3% on VDD (power-reports-5). It is reported and not judged, since
  the requirements fix the 1.8 mW.
* The open items of release 1.0 on the fill-sink depth of macro 1 and the
  surviving mutants stand unchanged, as the RTL and the testbench are
  unchanged.

Release 1.1 keeps every estimate of release 1.0. Release 1.0 stays buildable
from commit 6b08dba with ``make signoff`` on a clean checkout.

Release 1.0
-----------

Release 1.0 hands ``pvc_top``, with its eight ``pvc_part`` partitions, to chip
integration. It is commit 6b08dba, at which one ``make signoff`` from a clean
checkout gave SIGNOFF PASS at both levels with every own check passing (runs
pvc_part-signoff-5, pvc_top-signoff-4, own-checks-4), and ``signoff run
--release`` then passed at both levels on the same build (runs
pvc_part-release-1.0 and pvc_top-release-1.0). The release record is
``runs/release-1.0.rst``.

Closed
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - item
     - figure
     - run
   * - partition timing, SS and FF, both modes
     - setup +44.7 ps, hold +16.4 ps
     - pvc_part-signoff-5
   * - top timing, SS and FF, both modes
     - setup +10.4 ps, hold +18.0 ps
     - pvc_top-signoff-4
   * - flat timing across the hierarchy
     - setup +9.4 ps, hold +15.2 ps
     - own-checks-4
   * - port budgets of every interface, SS and FF
     - worst setup +10.4 ps (``fill_tdata``), worst hold +18.0 ps (``rel_ready``)
     - port-budgets-1
   * - clock tree of the hierarchy
     - 588.5 ps from ``clk``, 59.5 ps spread; partitions 274.8 ps, 32.9 ps skew
     - own-checks-4
   * - DRC, LVS, routing, crossings, equivalence, gate simulation
     - pass at both levels
     - pvc_part-signoff-5, pvc_top-signoff-4
   * - mutants caught
     - partition 29 of 30 and 15 of 20, top 28 of 30 and 19 of 20
     - pvc_part-signoff-5, pvc_top-signoff-4
   * - faults planted and caught by the bench
     - 5 of 5 at the partition, 3 of 3 at the top
     - pvc_part-signoff-5, pvc_top-signoff-4
   * - ready outputs in a core reset (Interface, "Resets")
     - ``fill_tready`` low from the reset's third ``clk`` edge and ``rd_ready`` from its fifth in every run; ``rd_ready`` held high in the partition's first reset cycle is caught by ``resets`` at both levels
     - pvc_part-signoff-5, pvc_top-signoff-4
   * - read at the edge of the fill window under backlog (Design review, row 17)
     - not ready one cycle before and at the write edge, READY one cycle after it
     - ``backlog``
   * - fill-sink depth in every bench run
     - 15 and 1 of 16 entries, against the derived 15 and 13
     - own-checks-4
   * - grant, chip enable and address in the cycle of the request
     - 13 cycles for each gapless codeword of the latency run; ``grant_one_cycle_late`` caught
     - pvc_part-signoff-5
   * - timing views against the flat netlists, every arc at SS and FF
     - partition 0.5 ps, top 4.6 ps at most optimistic, limit 5 ps; seen to fail on a view 20 ps fast
     - own-checks-4, views-1
   * - idle and partial power
     - 6.4% and 33.4% of full load
     - power-reports-3
   * - static drop at 1.25 times full load
     - 2.35% on VDD, 2.34% on VSS
     - power-reports-3
   * - static drop at full load, by level
     - partition 0.48% and 0.51% against 0.55%, top to the partition pins 1.39% on VDD and 1.36% on VSS against 1.85%
     - power-reports-3
   * - clock gating and SLVT share
     - 99.6% of flops gated, 6.8% SLVT
     - own-checks-4

Open
~~~~

* The partition's drop peaks at row ends beside the macros, up to 5.1 um of
  rail from their first M5 via. Strap pairs at those ends take it to 0.31% on
  VDD and 0.26% on VSS (pvc_part-grid-1), but the top rebuilt on that
  partition came out of its clock tree with its own registers 25 ps before
  the hierarchy's mean arrival and missed flat setup by 11.3 ps. The release
  keeps the signed-off grid, and the specification gives the partition 0.55%
  and the top 1.85% of the 2.4%. Bringing the top's registers to the
  hierarchy's mean in its clock tree step comes first.
* In the top's context the partition's views read the setup of the
  read-return inputs up to 7.1 ps (SS) and 11.8 ps (FF) optimistic, and output
  arrivals up to 5.8 ps late at their earliest, against the flat netlists
  (views-1, own-checks-4). A view gives the 86 um wire from the clock pin to
  the root buffer and the pins' slews only as lumped figures. The flat check
  covers the hierarchy; a chip that times the block from its views should keep
  that margin.
* The 65 ps optimism on the reset-to-ready path that pvc_top-route-3 reported
  is not confirmed on this layout, where the view is 10.2 ps slower than flat
  on that path in the top (views-1).
* The Specification of this release derives that legal traffic fills the
  macro 1 fill-sink queue to at most 13 of its 16 entries, and the testbench
  reaches 1 there. Later commits prove a bound of one entry (Specification,
  section "Throughput").
* Surviving mutants: clock-gate enable terms that change no output (top 11,
  partition 9 and 94), the APB armed flag (top 26), which only a core reset
  shorter than the 40-cycle minimum exercises, and control mutants that no
  output distinguishes (top 98, partition 99, 100, 110 and 111).

Estimates
~~~~~~~~~

The SRAM macro has a typical view only. Timing through the macros carries a
10% derate and is an estimate at SS and FF. SRAM power is counted at 1.8 mW
per active macro. The macro's own view gives 3.24 mW at full load, and with
that figure the static drop at 1.25 times full load reads 3.09% on VDD and
3.05% on VSS against 3% on the release layout (power-reports-4). The power
reports print these figures beside the judged ones as notes. The top's
drop in the power reports takes each partition as one load at its centre line,
which bounds it from above.
