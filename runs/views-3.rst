views 3: the root buffer under the clock pin, and the top's port buffers held
=============================================================================

The entry buffer of views-2 brought the partition's views within 2.8 ps of
the flat hierarchy inside the top, but it added a stage to the partition's
tree. Its insertion from the pin rose from 271 to 275 ps in release 1.0 to
298 to 301 ps, and once the top's tree followed the partitions'
measured insertion (pvc_top-clock-1) the hierarchy's mean arrival came to
601 ps at SS in the flow's extraction, over the 595 ps of the clock plan. On
the same build the top's own view read the setup of ``rel_ready`` 9.8 ps
optimistic at FF: repair had left its port buffer 100 um from the pin, the
fault that views-2 had cured in the partition.

Fix
---

The partition's root buffer (BUFx16f_ASAP7_75t_L) is now itself moved under
the ``clk`` pin once the tree is built, in place of a separate entry buffer.
The pin again drives one buffer input, and the root buffer drives the 86 um
to the tree's centre inside the partition. The top puts every port buffer
beside its pin after placement and holds it there, as the partition does.

.. list-table:: SS unless noted; release 1.1 from own-checks-5
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - release 1.0
     - views-2 (entry buffer)
     - release 1.1 (root buffer)
   * - partition insertion from its pin, at a pin slew of 0 ps
     - not measured
     - 293.5 ps
     - 266.9 ps
   * - partition insertion in the top, mean over the copies
     - 274.8 ps
     - 298.1 to 301.0 ps
     - 282.4 ps at most
   * - hierarchy's mean arrival
     - 588.5 ps
     - 565.3 ps
     - 587.3 ps
   * - partition view alone, most optimistic (SS, FF)
     - 0.5 ps, 0.5 ps
     - not timed
     - 0.6 ps, 0.6 ps
   * - top view alone, most optimistic (SS, FF)
     - 4.5 ps, 4.6 ps
     - 7.3 ps, 8.7 ps (fails)
     - 4.3 ps, 0.4 ps
   * - partition views in the top, most optimistic (SS, FF)
     - 5.8 ps, 4.5 ps (8 beyond 5 ps)
     - 2.8 ps, 2.1 ps
     - 2.0 ps, 1.4 ps

With the strap pairs and the root buffer left where the tree builder put it,
the insertion at a pin slew of 0 ps read 262.4 ps, so the root buffer under
the pin costs 4.5 ps and the entry buffer cost 31.1 ps. The insertion in the
top depends on the slew at the pin, which the top's tree gives.

::

  PASS lib_timing pvc_part SS: 2126 figures compared, most optimistic +0.6 ps (scan_in[3] setup at 80/20)
  PASS lib_timing pvc_part FF: 2126 figures compared, most optimistic +0.6 ps (scan_in[3] setup at 80/20)
  PASS lib_timing pvc_top SS: 5148 figures compared, most optimistic +4.3 ps (rel_ready setup at 10/2)
  PASS lib_timing pvc_top FF: 5148 figures compared, most optimistic +0.4 ps (scan_out[18] max_fall at 10/2)
  PASS lib_timing pvc_part SS in pvc_top: 8344 figures compared, most optimistic +2.0 ps (u_part1/rec_data[97] min_rise at top), 32 pins with a path on one side only, each explained
  PASS lib_timing pvc_part FF in pvc_top: 8344 figures compared, most optimistic +1.4 ps (u_part5/fill_credit min_rise at top), 32 pins with a path on one side only, each explained

The top's own view still reads ``rel_ready`` 4.3 ps optimistic at SS at the
low slew and load point, within the 5 ps bound. The 32 pins with a path on
one side only are those of views-2: ``rec_data[2:0]`` of each partition,
which the top leaves open, and the hold of each ``rst_n``, which the
partition's constraints take out.
