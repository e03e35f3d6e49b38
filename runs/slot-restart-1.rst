slot restart 1: a codeword counted for the third use of its slot
================================================================

A codeword carried the slot's one-bit use flag from its first beat, and the
slot table compared it with the slot's flag when the record was formed. The
flag toggled at each entry to FILLING, so a codeword whose beats spanned two
refills of its slot found the same flag again and counted for the third use.

Bench before the change
-----------------------

The hazards run gained a codeword of partition 6, slot 5, on channel 12
(lane 0), upper page at the offset reference, with 17 idle cycles between
beats (commit 46d6afc). Channel 13 reads the six pairs of use 1, the slot is
released and filled again (use 2), read and released, and filled a third time
with other data (use 3) before the slow codeword's last beat. On release 1.4's
RTL (f28e8c6):

::

  BENCH ERROR at 106569.439 ns, cycle 127934: channel 12 record, bits 00000000000000000000000000002000 differ
    expected p6 lane0 slot5 page2 ref1 verdict2 len0 nr1 rep0 sat1 ferr0 ...
    seen     p6 lane0 slot5 page2 ref1 verdict2 len0 nr0 rep0 sat1 ferr0 ...
  BENCH ERROR ... cycle 128180: unexpected action verdict 2 p6 slot 5, expected
  BENCH ERROR ... cycle 128181: unexpected release verdict 2 p6 slot 5, expected
  BENCH ERROR ... cycle 147960: use 3 of p6 slot 5, upper page at the offset reference: ... nr1 ..., expected valid
  BENCH FAIL: watchdog

The slow record had neither slot not ready nor repeated read, set use 3's
pair with counts against use 1's data (use 3 is all zeros, so state C
saturates and the verdict is relocate), and closed use 3 with relocate; use
3's own read of that pair then got slot not ready. Every other run passed.

The bench's model tracks uses with an integer count, so it predicted slot not
ready. Its pair check had demanded exactly one repeated read among two lanes'
records of one pair, which a correct design fails here because the later
record ends with slot not ready; that check now expects no repeated read in
that case (commit 6f1eb68). The reference model had the same alias
(``entry.use ^= 1``): its new test ``test_codeword_across_two_refills``
failed with ``(not_ready, repeated, saturated) = (False, False, True)``, and
the model now counts uses (commit 6ae084c); ``make model`` gives 44 tests
passing.

Change
------

The slot table registers each accepted fill start (``restart_valid``,
``restart_slot``). At the next edge, while the slot is FILLING and no record
or first beat can find it ready, each lane clears the ready bit of every tag
of that slot: the codeword tag, each read-return buffer entry, the buffer
head and the held result, and loads at that edge take the cleared value. The
lane clock gates open for the restart, so an idle lane with a codeword in
progress clears too. The use flags and their buses are removed (ddcc212).

The compare stages' held tags first had a clear of their own. Each stage is
read only in the cycle after its load, so that clear could never reach a
record, and the first candidate's mutant draw left its inversion alive
(survivor 21 of the partition); it was removed, and the clear on the way in
stays (715b15c).

After the change every bench run passes, the slow record has slot not ready
alone, and use 3 gives one pass release. The directed tests of restarts while
the tag waits in the buffer, head and held result are recorded in
bench-restart-1.
