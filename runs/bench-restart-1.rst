bench restart 1: a slot started anew while a stale tag waits
============================================================

The codeword across three uses in the hazards run (slot-restart-1) meets the
slot's restart while its beats are still to come, so it covers only the
clear of the codeword tag. The hazards run now also gives partition 3, slot 2,
25 uses in which a read that started in the old use has all its beats in when
a new fill packet starts the slot (commit 077b48d).

Each stale read starts while the old use is VERIFYING, and its last beat is
held back until the old use's release has left at ``rel_*``, so the
Interface allows only slot not ready for it. ``rec_tready`` is held low once
a set number of records has left, so that the record is formed only after the
new use is READY, the one case in which a missing clear shows. The stale read
flips every cell, so if it counted, the new use's own read of pair 5 would be
repeated and the slot would relocate.

.. list-table::
   :header-rows: 1

   * - test
     - uses
     - where the tag is when the slot starts anew
   * - last word as four beats in a row, last beat swept from 8 cycles before
       to 8 after the first fill beat at ``fill_*``, record path held
     - 17
     - held result (up to 1 before), result load (0), second compare stage
       (0), first stage (1), head (2), head load from the buffer (3), buffer
       (4), input register (5), beats to come (6 to 8)
   * - the same with the record path free, offsets 4 before to 1 after
     - 6
     - record formed from one cycle before the partition's fill start to four
       after it
   * - last beat waits in the head behind a held codeword end
     - 1
     - head, held
   * - a two-beat read waits in the buffer behind one more such end
     - 1
     - buffer entries

Every use checks the stale record in the scoreboard and its flags (slot not
ready alone; with the length error for the two-beat read), one pass release
and no action for the use, and a valid read of pair 5 in the next use. The
stimulus checks that each planned offset was reached, that the record path
was full, and that exactly two records left before the release in the two
held-end tests.

Each clear was then removed in turn from a copy of ``rtl/pvc_lane.sv`` in the
build folder, never committed:

.. list-table::
   :header-rows: 1

   * - clear removed
     - bench before 077b48d
     - hazards with 077b48d
   * - loop over the buffer entries
     - pass
     - FAIL (sweep +4, two-beat read)
   * - head clear
     - pass
     - FAIL (head behind a held end)
   * - clear on the head's load from the buffer
     - pass
     - FAIL (sweep +3)
   * - clear on the first compare stage's load
     - pass
     - FAIL (sweep +2)
   * - clear on the second compare stage's load
     - pass
     - FAIL (sweep +1)
   * - held result, clear in place
     - pass
     - FAIL (sweep -8 to -1)
   * - held result, clear on its load
     - pass
     - FAIL (sweep 0)
   * - clear on the incoming beat
     - pass
     - FAIL (sweep +5)
   * - codeword tag
     - FAIL (hazards)
     - FAIL (sweep +6 to +8, codeword across uses)
   * - first and second compare stages, clear in place
     - pass
     - pass, all twelve runs

The in-place clears of the two compare stages cannot be seen, because each
stage's tag is read at the next edge, through the clear on the load. They
were removed from the design (commit 715b15c). The uses with a free record
path never fail, since the slot is FREE or FILLING when those records form.

The record path of ten records (four in the partition's record buffer, two
in each of three merge nodes) and the record unit's older-result-first choice
come from the RTL and only place the stimulus; no expected outcome depends on
them. hazards grows from 130,645 to 165,771 cycles, about 0.4 s of CPU time,
and every bench run passes.
