Pin plan 1: release 1.3's pins held at both levels
==================================================

Until this run the floorplan stage of each level ran the pin placer on the
current netlist. The placer spreads the ports of each edge region by wire
length, so the one-line change of release 1.4 moved 384 of the partition's
448 pin shapes and, with them, 915 of the top's 2,393 port shapes
(release-1.4-trial-1), although no port changed.

Fix
---

Each level now has a pin plan, ``flow/pvc_part/pin_plan.txt`` (392 ports) and
``flow/pvc_top/pin_plan.txt`` (1,103 ports): one row a signal port with its
layer and rectangle in microns. ``scripts/pin_plan.py`` wrote both from
release 1.3's final DEFs, from the build of 25fa4d8 recorded in
``release-1.3-views.rst`` (partition DEF b04bec9bc9ed3b5f, top DEF
4c1c09a77e2ba726), and each table names that layout in its first line. The
floorplan stage places each port at its row with ``place_pin`` and reads the
shape back. It stops, before placing anything, on a port without a row, a row
without a port, and a rectangle that leaves the die, misses its planned edge
or stands between the tracks of its layer. At the top it also stops where an
``rd_*`` port is not straight below the partition pin that it drives. The
floorplan check (``check_floorplan.tcl`` in CI, ``check_top_floorplan.tcl``
in ``check-floorplan-final``) holds every placed pin to its row (rule
``pin_plan``). ``make pin-plan`` keeps the region constraints and the pin
placer, and writes a new plan into ``build/pin_plan/`` for a new outline.

Bad tables
----------

Each fault was seen to stop the stage or fail the check once, on this
commit's build (bd91911):

::

  $ make check-pin-plan-bad
  PASS missing: pin plan: rd_valid[0] is a port without a row
  PASS extra: pin plan: cfg_spare[0] has a row but no signal port
  PASS edge: pin plan: cfg_addr[0] (84.000 0.000 84.024 0.084) lies off its planned edge north
  PASS die: pin plan: cfg_addr[0] (174.576 148.686 174.600 148.770) lies off the die boundary
  PASS grid: pin plan: cfg_addr[0] (84.024 148.686 84.048 148.770) lies off the routing grid of M5

  $ make check-floorplan-bad
  FAIL utilization: 60.3% of the core, target 53%      (placer plan of that outline: PASS pin_plan)
  FAIL pin_plan: 1 pins off their rows {cfg_addr[0]}, 0 rows without a pin   (placed partition, one row moved a track)

  $ make check-top-pin-plan-bad
  # moved: rd_valid[0]
  floorplan: 1 read-return ports not straight below their partition pins: {rd_valid[0]}

``check-pin-plan-bad`` runs in CI beside ``check-floorplan-bad``. The top's
case needs the partition's abstract, so it runs outside CI.

``make pin-plan`` on the same build gave, for the partition, a plan in which
384 of the 392 rows differ from release 1.3's, the same count as trial 1's
moved shapes. For the top, with release 1.3's partition abstract, the
placer's plan equals the committed one row for row: the top's ports in trial
1 moved only because the partition pins under them had moved.

Result
------

Both levels laid out with the plan (flow of bd91911, THREADS=8, about 12
minutes for both). The pin lists of both final DEFs, written by
``scripts/pin_table.py`` with the supply shapes, equal release 1.3's (448
and 2,393 shapes), and both abstracts equal release 1.3's checksums::

  pvc_part views/pvc_part.lef   6d318133a61f62e6   (release 1.3: 6d318133a61f62e6)
  pvc_top  views/pvc_top.lef    2d105bb1dfe1702c   (release 1.3: 2d105bb1dfe1702c)

A clean build of bd91911 in another folder (the candidate, release-1.4-trial-3)
gave byte-equal DEFs and netlists.

Timing-only sign-off (``--only slack,electrical,clocks``) on this build,
worst over both modes:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - trial 2
     - with the plan
   * - partition setup (SS)
     - +10.6 ps
     - +16.6 ps
     - +32.2 ps (``u_rec_out.entry_valid[1]``)
   * - partition hold (FF)
     - +12.2 ps
     - +12.2 ps
     - +15.2 ps (lane 1 scan input)
   * - top setup (SS)
     - +11.0 ps
     - +23.4 ps
     - +12.3 ps (``clockgate$_142/ENA``)
   * - top hold (FF)
     - +21.4 ps
     - +1.5 ps
     - +14.2 ps (``fill_tdata[46]``)

Partition clock tree
--------------------

``make clock-tree-stats`` on release 1.2's routed partition (the partition
under release 1.3's metal-only change), trial 2's and this one:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - trial 2
     - with the plan
   * - buffers created by the tree builder (CTS-0018)
     - 628
     - 688
     - 529
   * - clock buffers on the tree, of them leaf buffers
     - 634, 449
     - 694, 526
     - 535, 374
   * - BUFx4 / x8 / x12f / x16f
     - 77 / 245 / 180 / 132
     - 336 / 142 / 75 / 141
     - 80 / 177 / 145 / 133
   * - BUFx4 at level 6
     - 36
     - 312
     - 58
   * - nets that drive sinks, mean sinks a net
     - 549, 16.0
     - 618, 14.0
     - 495, 18.0
   * - deepest buffer level, sinks at levels 5 / 6 / 7 / 8-9
     - 9, 483 / 7,739 / 879 / 75
     - 7, 5 / 8,077 / 1,094 / 0
     - 7, 412 / 7,617 / 1,147 / 0
   * - sinks (registers and SRAMs), clock gates on the tree
     - 9,176, 253
     - 9,176, 255
     - 9,176, 253
   * - register clock pins, sd in x and y
     - 47.2, 50.9 um
     - 47.7, 51.0 um
     - 47.4, 51.0 um

The sinks, the clock gates and the spread of the registers are the same in
all three, so the larger tree of trial 2 does not come from more or wider
sinks. It comes from its leaf clustering: the builder drove 618 leaf nets
with 312 BUFx4 leaves at level 6, where release 1.2 had 36 and this layout
58, each with fewer sinks. Trial 2's pins, moved by the placer, had moved
the lane and north-band registers that they feed, and the builder's
clusters follow the registers' placement. With release 1.3's pins back,
the builder made 529 buffers, 99 fewer than in release 1.2. The hierarchy's
insertion with this tree is measured by ``check-clock-tree`` in
release-1.4-trial-3.

Top hold
--------

Trial 2's worst top hold, +1.5 ps at FF from ``rec_tready`` to
``u_regs.rec_event``, had no hold buffer. Its capture register is clocked at
391.2 ps, 50.3 ps after the port's reference register
``u_regs.relocate[83]`` (340.9 ps), through two leaf buffers under the core
gate's tree, and its data took 59.8 ps. The ECO stage's hold repair ended on
that endpoint with RSZ-0064 ("Unable to repair all hold checks within
margin") at +0.9 ps after two passes (2,390 and 144 buffers), although the
path's setup at sign-off was +119.5 ps, so the setup margin did not bar the
repair. The log gives no further reason. With the plan the same path has a
hold buffer after its port (``hold22215``), a reference register at 345.6 ps
and the capture at 392.3 ps, and holds by +44.0 ps with +52.1 ps of setup.
The top's worst hold is now +14.2 ps on ``fill_tdata[46]`` into
``u_fill_dist.port_beat[46]``. The reports were read with the sign-off
run's own files (``report_checks -to`` on its database, extraction and
constraints).

The ECO stage's hold repair still keeps 30 ps of setup. On the fill inputs
the flow and sign-off now agree within 1.0 ps: the flow's final timing
(constraints read after the extraction, as in the finish stage) gives
+27.1 ps setup on ``fill_tdata[36]`` from the reference register
``u_rec_merge.u_root.head_data[90]`` at 646.9 ps (SS), and sign-off +26.1 ps
on the same input; for hold the flow gives +14.7 ps and sign-off +14.2 ps on
``fill_tdata[46]``.

Not yet run on this layout: the whole sign-off, the own checks and the power
reports (release-1.4-trial-3).
