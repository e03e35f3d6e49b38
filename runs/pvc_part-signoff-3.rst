pvc_part sign-off 3: the partition GDS streamed with cleared dates
==================================================================

The partition GDS is now streamed by a rule that redoes it only when the
routed DEF or the kit's views change, and the dates in its headers are
cleared. Streaming the unchanged routed partition twice gave the same bytes
(sha256 6d8fc4c2...). The routed database is that of pvc_part-signoff-2, and
the whole run (``signoff run signoff/pvc_part.toml``) judged this GDS, which
the top merges. Its verdict lines are in ``pvc_part-signoff-3.txt``.

The verdict is SIGNOFF PASS, with the figures of sign-off 2: setup +44.7 ps,
hold +16.4 ps at FF, clock 293.2 ps with 32.8 ps of skew, drop 0.21%,
mutants 29 of 30 and 15 of 20 in control logic, and the three faults of the
design review that the configuration plants caught by the bench. DRC took
28 minutes of the run.

The five control survivors change no output that a legal test can reach: a
busy term of the root gate enable that other terms always cover (94), a
rewrite of the last fill word with the same data (99), READY against
VERIFYING, which no output tells apart (100), the macro 1 fill queue at its
sixth place, which never holds more than one entry (110), and the order of
records of the two lanes, which the Interface manual leaves free (111).
