bench restart 3: a stale tag in every read-return buffer entry
==============================================================

The restart tests of bench-restart-1 and bench-restart-2 leave a stale tag in
a few buffer entries only, so sign-off's partition mutant 109, lane 0's
restart clear of buffer entry 12 stuck off, survived. Which entry a waiting
beat sits in depends on how many beats went through the lane before, since
the write pointer advances by one for each beat written to the array and
wraps after entry 22.

Change
------

The hazards run now ends with four uses of slot 2 in each partition, two on
each lane (commit 57cbe3d). The other lane reads pairs 0 to 4 with the records
free. Then ``rec_tready`` is held, ten one-beat fillers of slot 7 fill the
partition's record path, and the lane reads pair 5 and 24 one-beat reads of
slot 2 right behind it. The sixth result waits in the lane, so the slot stays
VERIFYING while the lane takes the whole stream into its head and all 23
buffer entries. One record out lets the sixth record form, the release leaves
at ``rel_*``, and the first stream result waits behind it. The slot is filled
again, and the records leave once the new use is READY.

At the restart the held result, the head and 22 entries hold a ready stale
tag. The entry left free is the one at the write pointer, and a 5-beat read in
front of the second use moves it by 17 entries. Every stream record must give
slot not ready with the length error (flags 011) in the scoreboard, the use
one pass release and no action, and the next use its own valid reads. The
stimulus checks that no release left before the stream was in, that exactly
one record left before the release, and that the slot was READY before the
records left. A first version also counted, from the lane's write pointer read
inside the design, that all 23 entries of each lane held a stale tag at a
restart; sign-off's netlist and mutant benches could not build that
reference, so it was dropped (commit a785de4), and the mutants below stand
for it. The pointer cannot be followed from the bench's own traffic, since a
beat that finds the array empty and the head free writes no entry.

The model takes a slot as complete from its sixth pair's last beat and would
report these reads as stimulus errors, so the test marks the channel with
``late_reads`` while its records are held. Both uses of the slot hold all
ones, because a stream read may fetch its words before or after the refill.

Mutants
-------

A copy of ``rtl/pvc_lane.sv`` in the build folder, never committed, skips the
restart clear of one entry in one lane, either in every partition (as the
sign-off mutant) or in one partition only.

.. list-table::
   :header-rows: 1

   * - entry skipped
     - where
     - bench before 57cbe3d
     - hazards with 57cbe3d
   * - 0, 12
     - lane 0 of every partition
     - pass
     - FAIL, 16 and 17 errors, first in p0 lane 0
   * - 0, 12
     - lane 1 of every partition
     - pass
     - FAIL, 16 errors, first in p0 lane 1
   * - 0, 12, 22
     - lane 0 of p0 only
     - pass
     - FAIL, 2 errors
   * - 0, 12
     - lane 1 of p0 only
     - pass
     - FAIL, 2 errors
   * - 22
     - lane 0 or lane 1 of every partition, lane 1 of p0
     - FAIL (bench-restart-2 uses)
     - FAIL, same first error
   * - 12 in p3 lane 0, 7 in p5 lane 1, 16 in p7 lane 0
     - one lane
     - not run
     - FAIL

Each failing use gives a record that differs in bit 13 alone::

  cycle 220865: channel 0 record, bits 00000000000000000000000000002000 differ
    expected p0 lane0 slot2 page0 ref0 verdict0 len1 nr1 ...
    seen     p0 lane0 slot2 page0 ref0 verdict0 len1 nr0 ...

The stale read keeps its ready bit but counts for nothing because of its
length error, so the new use stays clean and only the record shows it.

hazards grows from 220,849 to 295,399 cycles, about 0.5 s of wall time, and
every bench run passes.

Sign-off's mutant check
-----------------------

``signoff run`` with ``--only bench,mutants,gatesim`` at both levels, each in
its own folder, on the candidate build whose layouts are byte-equal to release
1.5's, with the bench of ee9a308 (this test without the pointer check):

::

  pvc_part: PASS bench, gatesim (1,179 s), mutants (1,404 s)
            survivors 9 (all); 98, 100, 101, 111 (control)
  pvc_top:  PASS bench, gatesim (497 s), mutants (1,137 s)
            survivors 11, 27 (all); 98 (control)

Partition 109 and top 25 are caught. The survivors left are those of the
Specification, section "Mutants that no port shows", that no legal traffic
shows. Coverage was not run again here.
