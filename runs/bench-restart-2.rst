bench restart 2: stale-read restarts on every lane
==================================================

The restart tests of bench-restart-1 ran on one lane of one partition (p3 lane
0, and p6 lane 0 for the codeword across uses). Sign-off draws its mutants per
instance of the top, and its last draw left one of them alive::

  survivor 25 (all): rtl/pvc_lane.sv:67: '!restarted(tag.slot)' stuck at 1 in
  'tag.slot_ready && !restarted(tag.slot)', in the logic of
  u_part2.g_lane[1].u_lane.oldest

A restart clear removed in any lane but p3 lane 0, the lane gate's restart
enable of any partition, or most faults of a slot table's restart register
passed every run.

Change
------

The hazards run now ends with 18 uses in which all eight partitions take part
at once (commit 52aea8b). In each use every partition reads pair 5 of slot 2
or slot 5 again on one lane, and the other lane completes the slot. Then
``rec_tready`` is held and the other lane fills the record path with short
reads of the other slot. After the release the partitions are filled again one
after another, each with the stale read's last beat at its own offset from its
first fill beat, and the records leave once the last new use is READY. The two
slots differ in every bit of ``restart_slot``. The short reads of the other
slot wait in the lane at each restart and must keep their ready bit.

.. list-table::
   :header-rows: 1

   * - stale read on each lane of each partition
     - offset
     - where the tag is at the restart
   * - last word as four beats in a row
     - -1
     - held result
   * - the same
     - 0
     - result load
   * - the same
     - 1
     - second compare stage load
   * - the same
     - 2
     - first compare stage load
   * - the same
     - 3
     - head load from the buffer
   * - the same
     - 4
     - buffer
   * - the same
     - 5
     - input register
   * - the same
     - 12
     - beats to come, lane idle and its gate closed but for the restart
   * - 253 beats, last word of one beat (length error)
     - 3
     - head, waiting for its bank read

Partition p takes case (use + p) modulo 18, so every partition meets each of
the 18 lane and offset pairs once. Every use checks the stale records
(scoreboard, and flags 010, or 011 for the 253-beat read), eight pass releases
and no action, and the next use's own read of pair 5. The stimulus checks each
offset and that each record path was full. The offsets were placed from the
restart timing of bench-restart-1, and the mutants below confirm them on all
16 lanes.

Mutants
-------

A copy of the RTL in the build folder, never committed, gained a run-time
switch that removes one change in one instance named on the command line. The
hazards run was repeated for each of 224 mutants: the nine clears and a
restart that ignores the slot in each of the 16 lanes, and the gate's restart
enable, ``restart_valid`` and each bit of ``restart_slot`` stuck at 0 and 1 in
each of the 8 partitions.

.. list-table::
   :header-rows: 1

   * - removed, in one instance
     - instances
     - caught before
     - caught now
     - first failing check now
   * - ``fresh`` on the incoming beat
     - 16
     - 1 (p3 lane 0)
     - 16
     - offset 5
   * - codeword tag clear
     - 16
     - 2 (p3, p6 lane 0)
     - 16
     - offset 12
   * - buffer entry clear
     - 16
     - 1
     - 16
     - offset 4
   * - head clear
     - 16
     - 1
     - 16
     - one-beat last word
   * - ``oldest``, clear on the head load from the buffer
     - 16
     - 1
     - 16
     - offset 3
   * - clear on the first stage load
     - 16
     - 1
     - 16
     - offset 2
   * - clear on the second stage load
     - 16
     - 1
     - 16
     - offset 1
   * - held result clear
     - 16
     - 1
     - 16
     - offset -1
   * - clear on the result load
     - 16
     - 1
     - 16
     - offset 0
   * - restart that ignores the slot
     - 16
     - 2 (p7)
     - 16
     - short reads of the other slot
   * - lane gate's restart enable
     - 8
     - 0
     - 8
     - offset 12
   * - ``restart_valid`` never set
     - 8
     - 2 (p3, p6)
     - 8
     - first stale use
   * - ``restart_slot`` bit stuck
     - 48
     - 9
     - 48
     - first use of the slot that has the other value
   * - total
     - 224
     - 23
     - 224
     -

Outside p3 lane 0 and p6 lane 0, which the older tests catch first, every lane
mutant first fails at its own offset on its own lane. For example, the
survivor above (``oldest`` in u_part2 lane 1)::

  cycle 188991: channel 5 record, bits 00000000000000000000000000002000 differ
  cycle 189084: p2 lane 1 slot 5, stale read 3 cycles after the refill: stale
    read p2 lane1 slot5 page2 ref1 verdict2 len0 nr0 rep0 sat1 ..., expected flags 010
  cycle 192160: ...: own read of pair 5 p2 lane1 slot5 ... nr0 rep1 ..., expected valid
  cycle 192681: unexpected action verdict 2 p2 slot 5, expected [verdict 0 p2 slot 5]

The counted stale read gives no slot not ready, repeats the next use's own read
and relocates the slot. The head clear fails with two errors only (the record
and its flags), because a length error keeps the read from counting.

Run time
--------

.. list-table::
   :header-rows: 1

   * - hazards
     - before
     - after
   * - cycles
     - 165,771
     - 220,849
   * - instructions (callgrind)
     - 7.18 G
     - 13.62 G
   * - wall, RTL, best of three on a loaded machine
     - 1.46 s
     - 2.88 s
   * - wall, top's final netlist, seed 1
     - 32.2 s
     - 41.7 s

With every partition active each added cycle costs nearly three times as many
instructions as a cycle of the rest of the run. At the 1.2 s that hazards took before on a quiet
machine, the instruction ratio of 1.90 gives about 2.3 s, and the whole bench
about 6 s. Every bench run passes, hazards also with seeds 3, 11 and 12345 and
a random start, and on the final netlist from a random start and from all
ones. That netlist is the top's from the last sign-off build, and the
partition netlists were not simulated on their own.

Sign-off's mutant check
-----------------------

``signoff run`` with ``--only bench,coverage,mutants,gatesim`` at both levels,
each in its own folder, on the candidate build whose layouts are byte-equal to
release 1.5's, with the bench of 52aea8b:

::

  pvc_top:  PASS bench, coverage, gatesim (796 s), mutants (1,760 s)
            survivor 11 (all), survivor 27 (all), survivor 98 (control)
  pvc_part: PASS bench, coverage, gatesim (1,440 s), mutants (1,853 s)
            survivors 9 (all); 98, 100, 101, 109, 111 (control)

Top 25 is caught. Partition 109, the clear of one buffer entry (entry 12 of
lane 0), still survives, since these uses leave a stale tag in a few entries
only; bench-restart-3 takes it up.
