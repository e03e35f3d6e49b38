Runs
====

Each run that decided something has a record beside this table. Slacks are in
ps at the SS corner with the specification's uncertainty and derates. Until the
clock tree is built they are taken with ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - pvc_part-synth-1
     - synthesis
     - +1 (estimate)
     - 0
     - not timed
     - none
     - none
     - 12,748 (cells and SRAMs)
   * - pvc_part-floorplan-1
     - floorplan, grid, pins, taps, scan swap
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 25,643 core, 53.3% used
   * - pvc_part-place-1
     - global placement, legalized
     - +18.6
     - 0
     - +8.8
     - not routed
     - not routed
     - 13,909 (54.4%)
   * - pvc_part-cts-1
     - clock tree, SRAM clocks, repair at SS and FF
     - +21.6
     - 0
     - +19.9
     - not routed
     - not routed
     - 14,462 (56.4%)
   * - pvc_part-route-1
     - routed, filled, extracted; sign-off timing
     - +42.9
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 14,531 (56.7%)
   * - pvc_part-signoff-1
     - whole sign-off of route 1
     - +42.9
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 14,531 (56.7%)
   * - pvc_top-floorplan-1
     - synthesis, floorplan, grid, bumps, pins, taps
     - not timed
     - not timed
     - not timed
     - none
     - none
     - die 1,450 x 200, 15,137 own cells (2,368)
   * - pvc_top-place-1
     - global placement, legalized, partitions without timing views
     - +13.3
     - 0
     - +6.1
     - not routed
     - not routed
     - 3,330 own cells and taps
   * - pvc_top-place-2
     - placement with the partition's views, scan chains stitched
     - -51.9
     - -261
     - +21.2
     - not routed
     - not routed
     - 211,470 with partitions (74%)
   * - pvc_top-cts-1
     - clock trees, one pad buffer, repair at SS and FF
     - -437.2 (core gate enable)
     - -3,116
     - +1.2
     - not routed
     - not routed
     - 211,770 with partitions (74%)
   * - pvc_top-route-1
     - routed, filled, ECO round, extracted; GDS
     - -285.9 (core gate enable)
     - -320
     - +11.6
     - 0
     - 0 (router)
     - 212,182 with partitions (74%)
   * - own-checks-1
     - own sign-off checks on both routed levels
     - -314.0 (flat, func)
     - -2,554.4 (flat, func)
     - +7.6 (flat, FF)
     - not read
     - not read
     - not read
   * - pvc_top-signoff-1
     - whole sign-off of route 1
     - -323.4 (core gate enable)
     - -345
     - +7.6 (FF)
     - 0
     - see record
     - 212,182 with partitions (74%)
   * - pvc_part-signoff-2
     - whole sign-off of the frozen partition: SIGNOFF PASS
     - +44.7
     - 0
     - +16.4 (FF)
     - 0
     - 0
     - die 25,965, cells 5,879 (56.5%)
   * - pvc_top-signoff-2
     - top laid out again from the registered core gate enable; whole sign-off
     - -77.7 (core gate enable)
     - -904
     - see record
     - 0
     - see record
     - die 290,000
   * - own-checks-2
     - flat timing and clock tree on pvc_top-signoff-2 and pvc_part-signoff-2
     - -80.1 (flat, func)
     - not read
     - +16.4 (flat)
     - not read
     - not read
     - not read
   * - pvc_top-cts-2
     - core gate cloned into four by stretch; not kept
     - -276.8 (core gate enable)
     - not read
     - not read
     - not routed
     - not routed
     - not read
   * - pvc_part-signoff-3
     - whole sign-off of the partition on its GDS streamed with cleared dates
     - +44.7
     - 0
     - +16.4 (FF)
     - 0
     - 0
     - die 25,965, cells 5,879 (56.5%)
   * - pvc_top-cts-3
     - strip gated by stretch, placed with its gates in their regions, tree
       built and repaired
     - +4.7 (port paths)
     - 0
     - +20.0 (margin)
     - not routed
     - not routed
     - not read
   * - pvc_top-route-3
     - routed, ECO without the read-ready hold buffers; sign-off timing and
       flat timing
     - +10.4 (top), +9.4 (flat)
     - 0
     - +18.0 (FF), +15.2 (flat)
     - 0
     - not read
     - die 290,000
   * - pvc_part-signoff-4
     - clean make signoff of 75f0e28, partition whole run with --record
     - +44.7
     - 0
     - +16.4 (FF)
     - 0
     - 0
     - die 25,965, cells 5,879 (56.5%)
   * - pvc_top-signoff-3
     - clean make signoff of 75f0e28, top whole run with --record
     - +10.4
     - 0
     - +18.0 (FF)
     - 0
     - 0
     - die 290,000
   * - own-checks-3
     - own checks on the layouts of pvc_part-signoff-4 and pvc_top-signoff-3
     - +9.4 (flat)
     - 0
     - +15.2 (flat)
     - not read
     - not read
     - not read
   * - power-reports-1
     - power and drop of the bench windows, layouts of sign-off 2
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - power-reports-2
     - power and drop of the bench windows, layouts of the clean make signoff
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - pvc_part-grid-1
     - strap pairs at the row ends beside the macros, floorplan to GDS, sign-off ir, slack, routing, grid and drc; not adopted
     - +33.2
     - 0
     - +15.7 (FF)
     - 0
     - 0
     - die 25,965, design area 14,400
   * - views-1
     - timing views of both levels against the flat netlists, layouts of the clean make signoff
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - views-2
     - partition's views judged in the top; clock entry buffer and held port buffers, top rebuilt
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - pvc_part-signoff-5
     - clean make signoff of 6b08dba, partition whole run with --record
     - +44.7
     - 0
     - +16.4 (FF)
     - 0
     - 0
     - die 25,965, cells 5,879 (56.5%)
   * - pvc_top-signoff-4
     - clean make signoff of 6b08dba, top whole run with --record
     - +10.4
     - 0
     - +18.0 (FF)
     - 0
     - 0
     - die 290,000
   * - own-checks-4
     - own checks on the layouts of pvc_part-signoff-5 and pvc_top-signoff-4
     - +9.4 (flat)
     - 0
     - +15.2 (flat)
     - not read
     - not read
     - not read
   * - port-budgets-1
     - worst slack of each interface's port paths in pvc_part-signoff-5 and pvc_top-signoff-4
     - +10.4 (top, fill_tdata)
     - 0
     - +18.0 (FF, rel_ready)
     - not read
     - not read
     - not read
   * - power-reports-3
     - power and drop of the bench windows, layouts of the clean make signoff of 6b08dba
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - power-reports-4
     - power-reports-3 again, with every drop also solved at the SRAM view's own power
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - pvc_part-release-1.0, pvc_top-release-1.0
     - signoff run --release at both levels on the build of the clean make signoff of 6b08dba
     - +44.7, +10.4
     - 0
     - +16.4, +18.0 (FF)
     - 0
     - 0
     - die 25,965 and 290,000
   * - lane-index-1
     - proof of the lane's buffer and fetch-queue read indices at RB_DEPTH 24, and its two bad copies, b485036
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - pvc_top-clock-1
     - the top's tree balanced against the built partitions, on the placement and again on the extraction; extraction as sign-off's
     - +13.0 (top), +7.7 (flat)
     - 0
     - +13.2 (top, FF), +15.4 (flat, FF)
     - 0
     - not read
     - die 290,000
   * - views-3
     - the partition's root buffer under its clock pin, the top's port buffers held at their pins
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - pvc_part-grid-2
     - the row-end strap pairs in the release layout, drop map before and after
     - +42.4
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - die 25,965
   * - power-reports-5
     - power and drop of the bench windows on the layouts of release 1.1, with the SRAM view's own power beside
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - pvc_part-signoff-6
     - clean make signoff of de71ae4 (release 1.1), partition whole run with --record
     - +42.4
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - die 25,965, cells 5,908
   * - pvc_top-signoff-5
     - clean make signoff of de71ae4 (release 1.1), top whole run with --record
     - +13.0
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - die 290,000
   * - own-checks-5
     - own checks on the layouts of pvc_part-signoff-6 and pvc_top-signoff-5
     - +7.7 (flat)
     - 0
     - +15.4 (flat)
     - not read
     - not read
     - not read
   * - port-budgets-2
     - worst slack of each interface's port paths in pvc_part-signoff-6 and pvc_top-signoff-5
     - +13.0 (top, fill_tdata)
     - 0
     - +13.2 (FF, fill_tdata)
     - not read
     - not read
     - not read
   * - pvc_part-release-1.1, pvc_top-release-1.1
     - signoff run --release at both levels on the build of the clean make signoff of de71ae4
     - +42.4, +13.0
     - 0
     - +15.5, +13.2 (FF)
     - 0
     - 0
     - die 25,965 and 290,000
   * - power-breakdown-1
     - full-load power of release 1.1 by group, clock tree section and unit
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - spares-1
     - spare sets at both levels, built to the final stage
     - +29.6, +4.8
     - 0
     - +13.8, +17.5
     - not read
     - not read
     - not read
   * - spare-trial-1
     - metal-only ECO on two spares of the routed partition of release 1.2
     - +11.4
     - 0
     - +12.3
     - not read
     - 0
     - unchanged
   * - pvc_top-grid-1
     - M8 widened and M7 pairs astride the partitions' centre lines, floorplan to final, sign-off grid, ir, routing, placement, macros, slack, clocks, electrical
     - +18.6
     - 0
     - +12.2 (FF)
     - 0
     - 0 (router), DRC not run
     - die 290,000
   * - pvc_part-clock-2
     - partition clock tree trials: merged gates, leaf slew, buffers, hold repair with setup kept
     - +11.4 (flow)
     - 0
     - +12.3 (flow)
     - 0
     - 0 (router)
     - cells of one copy 26,439 placed
   * - pvc_top-clock-2
     - setup slack kept by the top's hold repair, 12 to 35 ps, judged by sign-off slack
     - +11.0
     - 0
     - +21.4 (FF)
     - 0
     - 0 (router)
     - die 290,000
   * - pvc_part-signoff-7
     - clean make signoff of 8530fe3 (release 1.2 candidate), partition whole run with --record
     - +10.6
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - die 25,965, cells 5,895
   * - pvc_top-signoff-6
     - clean make signoff of 8530fe3 (release 1.2 candidate), top whole run with --record
     - +11.0
     - 0
     - +21.4 (FF)
     - 0
     - 0
     - die 290,000
   * - own-checks-6
     - own checks on the layouts of pvc_part-signoff-7 and pvc_top-signoff-6; check-views fails
     - +14.4 (flat)
     - 0
     - +12.3 (flat)
     - not read
     - not read
     - not read
   * - port-budgets-3
     - worst slack of each interface's port paths in pvc_part-signoff-7 and pvc_top-signoff-6
     - +11.0 (fill, SS)
     - 0
     - +22.4 (rec, FF)
     - not read
     - not read
     - not read
   * - pvc_part-release-1.2-candidate, pvc_top-release-1.2-candidate
     - signoff run --release at both levels on the build of the clean make signoff of 8530fe3 (release 1.2 candidate)
     - +10.6, +11.0
     - 0
     - +12.2, +21.4 (FF)
     - 0
     - 0
     - die 25,965 and 290,000
   * - power-reports-6
     - power and drop of the bench windows on the layouts of the release 1.2 candidate, the SRAM view's power judged against 2.5% in a note
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - power-breakdown-2
     - full-load power of the release 1.2 candidate by group, clock tree section and unit
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - own-checks-7
     - own checks on the clean build of 262d4ac, byte-equal in DEF, GDS and netlists to that of 8530fe3; all eleven pass
     - +14.4 (flat)
     - 0
     - +12.3 (flat)
     - not read
     - not read
     - not read
   * - pvc_part-signoff-8
     - whole partition sign-off on the clean build of 262d4ac, after its make signoff's run ended in ERROR on a full disk
     - +10.6
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - die 25,965, cells 5,895
   * - pvc_part-signoff-9
     - clean make signoff of c59a51d (release 1.2), partition whole run with --record
     - +10.6
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - die 25,965, cells 5,895
   * - pvc_top-signoff-7
     - clean make signoff of c59a51d (release 1.2), top whole run with --record
     - +11.0
     - 0
     - +21.4 (FF)
     - 0
     - 0
     - die 290,000
   * - own-checks-8
     - own checks on the layouts of pvc_part-signoff-9 and pvc_top-signoff-7 (release 1.2); all eleven pass
     - +14.4 (flat)
     - 0
     - +12.3 (flat)
     - not read
     - not read
     - not read
   * - port-budgets-4
     - worst slack of each interface's port paths in pvc_part-signoff-9 and pvc_top-signoff-7
     - +11.0 (fill, SS)
     - 0
     - +22.4 (rec, FF)
     - not read
     - not read
     - not read
   * - pvc_part-release-1.2, pvc_top-release-1.2
     - signoff run --release at both levels on the build of the clean make signoff of c59a51d (release 1.2)
     - +10.6, +11.0
     - 0
     - +12.2, +21.4 (FF)
     - 0
     - 0
     - die 25,965 and 290,000
   * - power-reports-7
     - power and drop of the bench windows on the release 1.2 layouts, the SRAM view's power judged against 2.5% in a note
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - power-breakdown-3
     - full-load power of release 1.2 by group, clock tree section and unit
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - saturated-relocate-1
     - release 1.3's change mapped onto spares of the routed partition of release 1.2, two attempts (gating at the D pins missed by 22.2 ps; gating inside the hold term met)
     - +11.4 (patched paths +23.0)
     - 0
     - +12.3
     - not read
     - 0
     - unchanged, 7 spares taken
   * - pvc_part-signoff-10
     - clean make signoff of a524d1a (release 1.3 build), the change's partition configuration, whole run with --record
     - +10.6
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - die 25,965, cells 5,895
   * - pvc_top-signoff-8
     - clean make signoff of a524d1a (release 1.3 build), the change's top configuration, whole run with --record
     - +11.0
     - 0
     - +21.4 (FF)
     - 0
     - 0
     - die 290,000
   * - own-checks-9
     - own checks on the patched layouts of pvc_part-signoff-10 and pvc_top-signoff-8 (release 1.3); all eleven pass
     - +14.7 (flat)
     - 0
     - +12.3 (flat)
     - not read
     - not read
     - not read
   * - port-budgets-5
     - worst slack of each interface's port paths in pvc_part-signoff-10 and pvc_top-signoff-8
     - +11.0 (fill, SS)
     - 0
     - +22.4 (rec, FF)
     - not read
     - not read
     - not read
   * - pvc_part-release-1.3, pvc_top-release-1.3
     - signoff run --release of the change's configurations at both levels on the build of the clean make signoff of a524d1a (release 1.3)
     - +10.6, +11.0
     - 0
     - +12.2, +21.4 (FF)
     - 0
     - 0
     - die 25,965 and 290,000
   * - power-reports-8
     - power and drop of the bench windows on the patched layouts of release 1.3
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - release-1.3-views
     - hand-off views of release 1.3 from a build of 25fa4d8 (make saturated-views, stopped at the top's spare map copy), checksums and partition pins for release 1.4
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - verifying-state-1
     - proof that the slot table gives the same ports without a slot's move to VERIFYING, each slot, with the record rule for page tag 3 on the partition, and its three bad copies, 202ada8
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - spare-trial-2
     - metal-only ECO stage on the routed partition of the new RTL: spares joined and one design pin moved by design_pin_connect; frozen check 0 changes
     - +129.1 (touched nets)
     - 0
     - +29.4 (touched nets, FF)
     - not read
     - 0
     - unchanged, 7 nets rerouted
   * - dev14-top, pvc_top-clock-3
     - top laid out again around the new partition; timing-only sign-off failed a fill input by 0.004 ps (reference register chosen before parasitics); with the constraints read after the extraction, passed
     - -0.004, then +17.7
     - 0
     - not read, then +10.1 (FF)
     - not read
     - not read
     - die 290,000
   * - release-1.4-trial-1
     - clean make signoff of 374ed75 (release 1.4 layouts): both levels pass but for the spare maps; 10 of 11 own checks, hierarchy clock insertion 609.1 ps over 595
     - +16.6, +17.7
     - 0
     - +12.2, +10.1 (FF)
     - 0
     - 0
     - die 25,965 and 290,000, cells 5,783
   * - pvc_top-clock-4
     - top's tree with trunk hops of at most 100 um: hierarchy insertion 592.6 ps (was 609.1), timing-only sign-off and own clock and flat checks
     - +23.4
     - 0
     - +1.5 (FF)
     - not read
     - not read
     - die 290,000
   * - release-1.4-trial-2
     - clean make signoff of 1174fc2: partition SIGNOFF PASS; top checks passed up to mutants, drc not ended when recorded; all eleven own checks pass (hierarchy 592.6 ps); top slacks are those of pvc_top-clock-4, whose top layout is the same
     - +16.6, +23.4
     - 0
     - +12.2, +1.5 (FF)
     - 0
     - 0
     - die 25,965 and 290,000, cells 5,783
   * - pin-plan-1
     - both levels laid out with the pin plans (flow of bd91911): pins and LEF equal release 1.3's; timing-only sign-off
     - +32.2, +12.3
     - 0
     - +15.2, +14.2 (FF)
     - not read
     - not read
     - die 25,965 and 290,000
   * - fill-depth-1
     - proof of the lane's fetch rules (k-induction, 1,620 s) and of the macro 1 fill-sink queue bound of one entry on the partition (PDR, 30 s), and its three bad copies, dee7702
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - bench-race-1
     - sign-off bench, coverage and mutants at both levels after the APB master was moved to 1 ns after the pclk edge, cf712bc: all pass, top branches 98.1%, survivors unchanged
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - release-1.4-trial-3
     - clean make signoff of bd91911 (pin plans): partition passes but the renewed spare map and the record; top stopped, hierarchy insertion 599.9 ps over 595 (one pad buffer)
     - +32.2, +12.3
     - 0
     - +15.2, +14.2 (FF)
     - 0
     - 0
     - die 25,965 and 290,000, cells 5,786
   * - pvc_top-clock-5
     - top's tree without the overshooting pad: hierarchy 581.1 ps; timing-only sign-off; flat timing then missed fill_tready
     - +28.9
     - 0
     - +13.7 (FF)
     - not read
     - not read
     - die 290,000
   * - pvc_top-flat-1
     - reset branch for the ready output and the ECO's 50 ps setup margin: flat timing +1.4 ps, hierarchy 570.3 ps; timing-only sign-off
     - +24.3
     - 0
     - +17.2 (FF)
     - not read
     - not read
     - die 290,000
   * - release-1.4-trial-4
     - clean make signoff of d7af9cf: partition passes but the record; top fails every check that reads its netlist (a wire and a cell of one name, ready_reset_buffer), the rest pass, DRC included; all eleven own checks pass (flat +1.4 ps, hierarchy 570.3 ps)
     - +32.2, +24.3
     - 0
     - +15.2, +17.2 (FF)
     - 0
     - 0
     - die 25,965 and 290,000, cells 5,786
   * - release-1.4-trial-5 (pvc_part-signoff-11, pvc_top-signoff-9, own-checks-10)
     - clean make signoff SIGNOFF_FLAGS=--record of fd95b01, the release 1.4 build: SIGNOFF PASS at both levels, all eleven own checks pass; partition release run SIGNOFF PASS
     - +32.2, +24.3
     - 0
     - +15.2, +17.2 (FF)
     - 0
     - 0
     - die 25,965 and 290,000, cells 5,786 and 4,092
   * - power-reports-9, port-budgets-6
     - power and drop reports of the three bench windows and the port budgets on the release 1.4 build: 69.9 mW, idle 6.4%, partial 33.9%, drop at 1.25x 1.27% VDD and 1.19% VSS
     - see port-budgets-6
     - 0
     - see port-budgets-6
     - not read
     - not read
     - unchanged
   * - pvc_part-release-1.4, pvc_top-release-1.4
     - signoff run --release at both levels on the release 1.4 build: SIGNOFF PASS pvc_part (31 passed) and pvc_top (32 passed)
     - +32.2, +24.3
     - 0
     - +15.2, +17.2 (FF)
     - 0
     - 0
     - die 25,965 and 290,000
   * - slot-restart-1
     - bench and model on release 1.4's RTL with a codeword across three uses of its slot (hazards and the model fail), then the restart clear in the RTL: every bench run and all 44 model tests pass
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - bench-restart-1
     - hazards with stale reads whose slot is started anew while the tag waits in each place of the lane; each removed clear but the compare stages' in-place ones fails hazards
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - release-1.5-trial-1
     - clean make signoff of a4e9798: partition passes but the spare map; top fails the spare map and hold (-9.0 ps, the synchronizer's scan load on a net held from repair); check-clock-tree without a verdict (FF run); then candidates of 1ea016f, 353fb56 and 95b98c6 by timing-only sign-off
     - +39.7, +27.9
     - 0
     - +11.7, -9.0 (FF)
     - 0
     - 0
     - die 25,965 and 290,000
   * - pvc_top-clock-6
     - pads at the clk port on the extraction, then the last pad and the root sized together: hierarchy 570.3 ps (release 1.4) to 596.8 ps in the flow
     - see release-1.5-trial-1
     - 0
     - see release-1.5-trial-1
     - not read
     - not read
     - die 290,000
   * - release-1.5 (pvc_part-signoff-12, pvc_top-signoff-10, own-checks-11)
     - clean make signoff SIGNOFF_FLAGS=--record of release 1.5's build files: SIGNOFF PASS at both levels, all eleven own checks pass (flat +28.7 ps, hierarchy 596.5 ps)
     - +26.4, +24.6
     - 0
     - +19.9, +17.8 (FF)
     - 0
     - 0
     - die 25,965 and 290,000, cells 5,922 and 4,294
   * - power-reports-10, port-budgets-7, power-breakdown-5
     - power and drop reports of the three bench windows, the port budgets and the power breakdown on the release 1.5 build: 74.3 mW, idle 6.4%, partial 34.2%, drop at 1.25x 1.20% VDD and 1.18% VSS
     - see port-budgets-7
     - 0
     - see port-budgets-7
     - not read
     - not read
     - unchanged
   * - pvc_part-release-1.5, pvc_top-release-1.5
     - signoff run --release at both levels on the release 1.5 build: SIGNOFF PASS pvc_part (31 passed) and pvc_top (32 passed)
     - +26.4, +24.6
     - 0
     - +19.9, +17.8 (FF)
     - 0
     - 0
     - die 25,965 and 290,000
   * - bench-restart-2
     - hazards with stale-read restarts on both lanes of every partition; sign-off's mutant check on the release layouts catches top 25, not partition 109
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - bench-restart-3
     - hazards with a stale tag in every buffer entry of both lanes at a restart; single-entry mutants of lane 0 and lane 1 fail hazards
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - pvc_part-signoff-13, pvc_top-signoff-11, own-checks-12
     - plain make signoff of 7dc213e from a clean checkout: SIGNOFF PASS at both levels and all eleven own checks pass with release 1.5's figures, the power runs' testbench built on the routed netlists without RTL
     - +26.4, +24.6
     - 0
     - +19.9, +17.8 (FF)
     - 0
     - 0
     - die 25,965 and 290,000
   * - power-reports-11
     - power and drop reports on the build of own-checks-12: the same figures as power-reports-10 (74.3 mW, idle 6.4%, partial 34.2%, drop at 1.25x 1.20% VDD and 1.18% VSS)
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - unchanged
