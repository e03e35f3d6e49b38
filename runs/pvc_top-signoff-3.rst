pvc_top sign-off 3: the whole hierarchy from a clean make signoff
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
75f0e28 with an empty build folder. It built the partition and the top to
GDS, ran the partition's whole sign-off (pvc_part-signoff-4, SIGNOFF PASS),
then the top's (this run), then the project's own checks (own-checks-3). The
partition GDS that it built is byte-equal to the one that pvc_part-signoff-3
judged, and the top merged exactly that GDS. The verdict lines of the top are
in ``pvc_top-signoff-3.txt``, those of the partition in
``pvc_part-signoff-4.txt``.

The verdict is SIGNOFF PASS at both levels. The run took about 3.5 hours, 2.4 of
them in the top's DRC windows, which shared the machine with other runs.

.. list-table::
   :header-rows: 1

   * - check
     - sign-off 2
     - sign-off 3
   * - setup, SS, func and shift
     - -77.7 ps, core gate enable
     - +10.4 ps
   * - hold, FF
     - met
     - +18.0 ps
   * - clock at the top's registers, SS
     - 570.8 ps
     - 587.3 ps, 33.6 ps skew, port registers within 17.1 ps of the mean
   * - ir, worst rail
     - 0.56%, partitions not loaded
     - 1.64%, each partition at 23.71 mW of its own run, limit 1.9%
   * - mutants
     - 25 of 30
     - 28 of 30, 19 of 20 in control
   * - levels
     - fail, partition GDS rewritten after its run
     - pass
   * - faults
     - not configured
     - 2 of 2 caught (release before action, APB access meeting a core reset)
   * - record
     - no row
     - recorded
   * - DRC, LVS, crossings, structure, equivalence, RTL, gate simulation,
       power, clocks, electrical, constraints
     - pass
     - pass

The survivors of the top's mutants are a term of the central gate's enable
(11, ``|half_valid`` in the action queue's busy), which changes no output
while other traffic keeps the gate open, the APB armed flag (26), which only a
core reset shorter than the 40-cycle minimum reaches, and the slot table's
READY against VERIFYING (98), which no output tells apart.
