Design review
=============

The plan was reviewed by working concrete cases through it. The first review
found rows 1 to 12 and a second review of the revised plan found rows 13 to 16.
Each fault was fixed in the plan, and each row names the testbench run, model
test or flow run that covers it. The review of release 1.3's change, in which
a saturated count relocates whatever the check mask, found rows 18 to 22, and
the review of release 1.4, which carries that rule in the RTL and lays both
levels out again, found rows 23 to 27. A review of the release 1.4 trials
found rows 28 to 30. Rows 31 and 32 are faults of release 1.4 found after its
release, fixed in release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - After idle, ``rd_valid`` arrives 330 ps after the 595 ps mean arrival.
       The root gate near the partition's ``clk`` pin needs its enable by
       about 975 ps, which leaves 50 to 75 ps for the port buffer, the enable
       logic and about 130 um of wire. Beat 0 is lost and the codeword is
       compared one beat off.
     - serious
     - The input registers of ``rd_*``, ``fill_*`` and ``cfg_*`` and the ready
       outputs are on an ungated branch at the same arrival. The root and lane
       gates open from the registered valids and from pending work.
     - ``gated``, clock-gating check on the root gate at SS in
       ``signoff run`` timing
   * - 2
     - A core reset in a cycle with no slot event leaves the slot table's gate
       closed, so a VERIFYING slot keeps a stale mask. ``rd_ready``, still 1 at
       the first reset edge, accepts a beat that the reset then drops. A
       four-state simulation hides this, since 0 to X counts as an edge.
     - serious
     - The synchronized reset opens every gate and forces every ready output
       low from its assertion. The synchronizers run on the ungated clock.
     - ``resets`` (reset with no slot event, random start state, transfer in
       the first cycle after each reset), four-state reset simulation
   * - 3
     - A core reset just after the bridge has raised its acknowledge makes the
       ``pclk`` side return the hold register's reset value as read data
       without PSLVERR. A reset shorter than about 8 ns repeats the access and
       changes PRDATA 0.5 ns before it is captured.
     - serious
     - The hold registers have no reset, an access ends with PSLVERR once the
       reset status is seen, and after reset the ``clk`` side serves a request
       only after seeing it low. ``rst_n`` lasts at least three ``pclk``
       periods.
     - ``resets`` (core reset at its minimum length in each ``pclk`` cycle of
       a read and of a write), ``apb``
   * - 4
     - ``act_ready`` is low for 300 cycles and slot 3 completes with
       reprogram. Its release leaves, the write buffer refills slot 3 within
       200 cycles, and the late action then names the new wordline.
     - serious
     - A slot's action and release travel as one entry, and the release is
       presented only after the action is taken. Row 13 completes the fix.
     - ``actstall``
   * - 5
     - A fill packet of 191 beats leaves upper word 63 stale, which gives about
       64 false flips and a reprogram with clean records. If the slot stayed
       FREE instead, it would never complete, and eight such packets would
       block the shared fill stream.
     - serious
     - The slot becomes READY, beats past 191 are dropped with their credits
       returned, every record of the slot carries the fill-error flag, and the
       slot verdict is relocate.
     - ``hazards``, ``vectors`` (case ``hazards``), ``make model``
   * - 6
     - With the macros banked by slot half, lane 0 on slot 1, lane 1 on slot 2
       and fill into slot 3 all use macro 0 of each bank. The lanes take two
       cycles of four, a packet of 192 beats needs 384 cycles, and the fill
       stream stalls every partition.
     - serious
     - Each page is interleaved across the pair by ``word[0]``, so no macro is
       more than three quarters busy. The fill sink has a queue per macro
       sized to the credit round trip.
     - ``workload`` (fill at one beat per cycle with both lanes in the bank
       being filled)
   * - 7
     - Sixteen busy lanes use 16 slots per 1,536 cycles, which needs two fill
       beats per cycle against one. READY slots run out after about 9,200
       cycles, and the power ratios and the IR load would rest on half the
       activity.
     - serious
     - Full load is a window of at least two slot times after preloading,
       bounded by figures that the workload run prints, and the power figures
       are taken over it.
     - ``workload`` (``slot_cycles`` and window), power and IR in
       ``signoff run`` from that window
   * - 8
     - Each of the 656 ``rd_*`` ports lies over a partition, so its buffer can
       only go in a 10 um channel or the strip. Reached over M7 from about
       130 um away, it adds about 100 ps to a 330 ps budget.
     - serious
     - Standard-cell rows with taps lie between the die's south edge and the
       partitions, and the partitions' ``rd_*`` pins face the ports. The
       partition budgets include the buffer.
     - ``signoff run`` timing and electrical at the top, floorplan check.
       All 656 buffers are placed in the port rows below their partitions
       (pvc_top-place-1).
   * - 9
     - The SRAMs alone draw about 1.3 W/mm\ :sup:`2` over the macro rows. A
       bump-fed M8 and M9 mesh at 50 um reads 1.3 to 2.7% at 1.6 W/mm\ :sup:`2`,
       more than the top's share of 1.6%, while a block's own drop is about
       0.2%.
     - minor
     - The 2.4% is split as 0.5% for the partition and 1.9% for the top, with
       feed points across each bump's pad.
     - ``signoff run`` ir at both levels. The estimated top drop with feed points
       across each pad is 0.77% on VDD and 0.80% on VSS (pvc_top-floorplan-1).
   * - 10
     - An idle lane waits about two cycles for the first words of a codeword,
       and its compare trails the input by that much, so the record comes two
       or three cycles later than the stages of the plan allow.
     - minor
     - The specification itemizes the partition's cycles with the wait
       included.
     - ``latency`` (``record_latency``)
   * - 11
     - A fill into a VERIFYING slot is seen only by the partition's slot table.
       No partition output carries it, so the status count stays at zero.
     - minor
     - The partition pulses ``evt_fill_error``, which the top counts per
       partition in ``FILL_ERR_COUNT``.
     - ``hazards`` (fill into a busy slot), ``apb`` (counter read and clear)
   * - 12
     - The plan took the locked cell settings as ceilings of twice the
       estimate, while sign-off allows 1.5 times the setting. Mapped for
       delay, a 26,000-cell estimate can reach about 40,000.
     - minor
     - Counts are taken at a first synthesis with the block's timing-driven
       settings, ``RB_DEPTH`` is set from them, and the specification states
       what the locked settings mean.
     - first synthesis, which gave 24,673 cells in the partition at
       ``RB_DEPTH`` 24 and 15,296 in the top (pvc_part-synth-1), and the
       sign-off size check
   * - 13
     - In partition 2, slot 5 completes with relocate while ``act_ready`` is
       low. With separate action and release queues, the release leaves first
       and the slot is refilled while the relocate still waits.
     - serious
     - The partition has one completion output (``rel_*``, carrying the
       verdict). The top keeps one merged queue and completes the action
       transfer before it presents the release.
     - ``actstall``, ``random``
   * - 14
     - A codeword that is cut short, or whose slot was not ready, can complete
       a slot, which is then released as pass without six valid reads.
     - serious
     - Only a codeword of 256 beats whose slot stayed in the same READY or
       VERIFYING use from its first beat to its record sets its completion bit
       and counts toward the slot verdict. Firmware reads any other again.
     - ``hazards``, ``vectors`` (case ``hazards``), ``make model``
   * - 15
     - An asynchronous reset assertion reaches the ready outputs and the
       clock-gate enables between clock edges, where no timing check covers
       them.
     - serious
     - Both edges of each reset pass two ordinary ungated register stages, so
       assertion and release are synchronous. The synchronizer delay is added
       to the minimum reset length.
     - ``resets``, four-state reset simulation
   * - 16
     - The power grid assumed a 50 um bump grid for each rail, which is twice
       the bumps that one array of 50 um pitch holds. With each rail on half
       the bumps, the drop roughly doubles.
     - serious
     - VDD and VSS bumps alternate on one 50 um array, only those positions are
       feed points at sign-off, and the M7 to M9 grid is sized for 1.9% with
       them.
     - the top's power-grid script (58 bumps per rail, pvc_top-floorplan-1),
       ``signoff run`` ir at the top
   * - 17
     - The Interface manual let a slot be READY 16 cycles after its last fill
       beat at the port. With the fill sink backed up by one-beat packets
       while both lanes read, a one-beat packet into a FREE slot left the slot
       FILLING for 26 cycles after its last beat, and a fill into a READY slot
       lands as late, so a read 17 cycles after the fill could see old data.
     - moderate
     - The Interface manual now gives the slot states and the window of a read
       meeting a fill in terms of the last beat's write into its macro, which
       is what the design does. No design change.
     - ``backlog``: a one-beat packet among backed-up packets, its write edge
       found from the fill port, and reads of the slot with their first beat
       one cycle before that edge (not ready), at it (not ready) and one cycle
       after it (READY, 21 cycles after the last fill beat);
       ``make check-fill-depth``
   * - 18
     - The verdict registers' next state must change, but ``spare_connect``
       moves only spare pins and cannot take a design cell's pin off its net.
     - serious
     - The ECO stage gains ``design_pin_connect``, which moves an input pin of
       a design cell onto a new net and routes both nets again. The stage
       still fails if any cell was added, removed, moved or resized.
     - sign-off's frozen check (no cell changed) and equiv against the
       patched copy's synthesis on the patched partition
       (pvc_part-signoff-10)
   * - 19
     - The model, the cases and the bench expect "saturated and masked gives
       pass": the limits case with 1,100 flips in masked state 6, its
       assertion that some saturated record passes, the model's test of a
       saturated unchecked state, and the bench's check-mask case with mask 0
       and an erased page fully flipped.
     - moderate
     - The change's patch moves each expectation to the new rule, the limits
       case's expected records are generated again from the model, and the
       assertion now requires a masked, unsaturated state over its thresholds
       that passes.
     - the patched model's tests and the patched bench at the partition
       configuration, in CI (``ci-saturated-model``,
       ``ci-saturated-design``); ``hazards`` and ``vectors`` fail on release
       1.2's RTL (``runs/release-1.3.rst``)
   * - 20
     - A change made in ``rtl/`` itself resynthesizes the partition, so there
       is no base layout to patch, and CI's proof of the placed netlist
       against the RTL fails.
     - serious
     - The frozen files stay as they are. The change is a patch that make
       applies to a copy under ``build/``, with its own synthesis and
       sign-off configurations.
     - the base's checksums against release 1.2 (``runs/release-1.3.rst``),
       CI's present checks on the frozen files
   * - 21
     - The base's committed spare map is checked against the base build, and
       a spare that the change takes still counts in the base's reach figure.
     - moderate
     - The change writes its own map from the patched layout, with the spares
       it took marked, and the reach is measured over complete unused sets
       only.
     - ``handoff/pvc_part_saturated_relocate_spares.csv``, checked by the
       change's partition configuration (rebuilt, pvc_part-signoff-10); the
       reach figure, 65.1 um, in the ECO stage's log (``runs/release-1.3.rst``)
   * - 22
     - The rows are filled, so new cells for a fallback patch would need fill
       taken out, which the frozen check counts.
     - minor
     - A fallback places its cells in its own script, after taking out fill
       locally, and lists the removed fill under ``except``. It was not
       needed, because the metal-only patch met timing and routed.
     - the frozen check on the patched partition, base_layers kept
       (pvc_part-signoff-10)
   * - 23
     - The bench was locked, so folding the change into ``tb/`` failed the
       lock check in CI, ``make signoff`` and the release runs.
     - serious
     - The bench lock is lifted for release 1.4, and the sign-off lock holds
       the limits only.
     - CI's lock item on the landing that folded the change into ``tb/``
   * - 24
     - Sign-off's bench has at most twelve runs within 40 s. A thirteenth run
       for the fill sink fails ``design`` at both levels, and a run outside
       the design description is never seen by the bench, gate simulation,
       coverage or mutant checks.
     - moderate
     - New traffic goes into the existing runs.
     - ``design`` and ``bench`` at both levels, with the bench's run time in
       the release record
   * - 25
     - A bench assertion on clock-gate activity cannot see inside the design,
       and as first worded it fires on the correct design (gates open in
       reset, one cycle past a busy spell, and on clean reads).
     - moderate
     - A gate-enable survivor closes only by a proof. An own check of gate
       activity may stand beside it, but is never counted as a catch.
     - the mutant check's survivors, and the proofs' runs
       (verifying-state-1)
   * - 26
     - The top's place, clock-tree, route and repair stages read the
       partition's timing views, so the top is laid out again and its
       netlist, GDS, SPEF, Liberty and spare map change. A note that only the
       partition changed would let chip timing reuse release 1.3's top views.
     - serious
     - The top is laid out again from placement, every top figure is measured
       again, and the integration notes list what changed.
     - pvc_top sign-off and the checksums in the release record
   * - 27
     - Release 1.3's view checksums are not in its records, and a spare map
       renewed after the release build names a commit that was never built.
     - moderate
     - A build of release 1.3's commit gives its views' checksums, a
       candidate build of the release commit writes the spare maps, and the
       release build is of the commit that holds them.
     - release-1.3-views, ``rebuilt`` at both levels in the release build
   * - 28
     - The pin placer runs in every build, so any netlist change moves the
       block's pins: trial 1 moved 384 of the partition's 448 pin shapes and
       915 of the top's 2,393 with no port changed.
     - serious
     - A pin plan per level, written from release 1.3's layout, is read by
       the floorplan stage, which stops on a table that leaves a port out,
       names a missing port or puts a pin off its edge, the die or the
       tracks. The pin placer only writes new plans (``make pin-plan``).
     - ``check-pin-plan-bad`` and ``check-floorplan-bad`` in CI,
       ``check-top-pin-plan-bad``, the floorplan checks' ``pin_plan`` rule,
       and the LEF checksums against release 1.3 (pin-plan-1)
   * - 29
     - Trial 2's thinnest figures have no cause on record: the hierarchy's
       insertion 2.4 ps inside its limit, the top's hold at +1.5 ps (release
       1.3: +21.4 ps), and a partition tree 60 buffers larger from a
       one-line change.
     - moderate
     - The causes are read from the reports into the records, and no setting
       is loosened.
     - pin-plan-1, and the release build's own checks and sign-off
   * - 30
     - The Specification gives 13 entries for macro 1's fill-sink queue where
       the proof gives one.
     - minor
     - The Specification takes the proved bound and its derivation.
     - ``make prove-fill-depth`` and ``check-fill-depth`` on the release
       build
   * - 31
     - A codeword of slot 5 starts in use 1 with 17 idle cycles between its
       beats, and the slot is released, filled, released and filled again
       before its last beat. Its one-bit use flag, taken at the first beat,
       equals the slot's flag again, so the record is valid, sets a pair of
       use 3 with counts against use 1's data, and use 3's own read of that
       pair gets repeated read. A wider flag only moves the alias to a longer
       codeword.
     - serious
     - The slot table registers each accepted fill start, and at the next
       edge both lanes clear the ready bit of every codeword tag of that slot,
       wherever the tag waits. The use flags are removed.
     - bench hazards (codeword across three uses of p6 slot 5, and restarts
       while the tag waits in the buffer, head and held result of each lane
       of every partition), model test
       ``test_codeword_across_two_refills``
   * - 32
     - The hierarchy's registers sit 24.7 ps before the neighbours' 595 ps,
       and ``check-clock-tree`` passes because it holds only a ceiling. Each
       port budget loses the offset at the chip, which sign-off cannot see
       because it counts from the block's own mean arrival.
     - moderate
     - ``check-clock-tree`` holds the mean to 595 ps within 8 ps both ways
       (Specification, section "Clock tree"), and the top's ECO stage pads
       the ``clk`` port on the extraction and sizes the last pad and the root
       buffer to the nearest match.
     - ``check-clock-tree``, ``check-clock-tree-bad``, pvc_top-clock-6

Both levels are judged by one ``make signoff`` from a clean checkout (runs
pvc_part-signoff-6 and pvc_top-signoff-5), which closes the shares of rows 9
and 16 that sign-off measures. The project's own drop analysis of the bench
windows gives the partition 0.31% on VDD and 0.25% on VSS at full load, within
row 9's 0.5%, since strap pairs stand at the row ends beside the macros
(power-reports-5, pvc_part-grid-2). Every testbench run named
in the table passes on the RTL, on the synthesized and final netlists in both
sign-off runs, and the four-state reset simulation passes on the RTL and the
routed netlists (own-checks-5). The floorplan checks cover both levels.
