Release 1.4 trial 3: the candidate build with the pin plans
===========================================================

A clean checkout of commit bd91911 (the pin plans of pin-plan-1), with an
empty build folder, at THREADS=8:

::

  $ make signoff SIGNOFF_JOBS=8 THREADS=8

Both layouts were byte-equal to the dev build of pin-plan-1 (final DEF and
netlist of both levels), and both levels' pins and abstracts equal release
1.3's. ``make spare-maps`` on that layout wrote the maps committed in
76a88a7: 19 complete sets in the partition, farthest row point 36.6 um
(limit 50), and 22 in the top, 87.8 um (limit 100).

The partition was judged in full:

::

  FAIL  rebuilt      0 of 1 items passed
          fail handoff/pvc_part_spares.csv: differs from build/pvc_part/final_spares.csv
  FAIL  record       23 of 24 items passed
          fail setup_slack_ns: 0.032187, recorded as 0.010559 (within 0.0167)
  SIGNOFF FAIL pvc_part (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels

Both failures were expected of this build. The committed spare maps were
those of the earlier layout, and the build renewed them; the recorded
figures in ``runs/signoff.csv`` are release 1.3's, and the partition's setup
slack rose from +10.6 to +32.2 ps, more than the 2% of the period that the
record check allows without ``--record``. Every other check passed. The
partition's figures: setup +32.2 ps, hold +15.2 ps, 22.9 mW, 5,785.5 um2 of
cells, 318,410 um of wire.

The top's sign-off was stopped after its structure and design checks had
passed, because two own checks, run from another checkout on this build's
sign-off folders, gave:

::

  FAIL check-clock-tree: partitions 262.9 ps from their pins with 26.4 ps skew (limits 350 and 80), hierarchy 599.9 ps from clk with 39.8 ps skew (limits 595 and 100)
  PASS check-flat-timing: worst setup +15.5 ps, worst hold +15.2 ps over 4 of 4 corner and mode sessions

The hierarchy's insertion came from one pad buffer that the top's tree
stage added although the tree was only 0.7 ps short of the target
(pvc_top-clock-5). The fix and the flat-timing work that followed it
(pvc_top-flat-1) change the top alone; the partition of this build is the
one that later builds use.
