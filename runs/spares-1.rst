spares 1: spare-cell sets at both levels
========================================

Both levels now carry spare sets (Specification, section "Spare cells"). The
sets are placed after scan stitching, on a grid of each row band, and held
once legal. The place and finish stages measure the farthest row point from a
complete set and fail over the limit. Finish logs of the build:

::

  pvc_part: spares: 19 complete sets of 19, 266 cells, 0.81% of 33010 placed cells
  pvc_part: spares: farthest row point (173.4, 0.7) um is 36.8 um from a complete set, limit 50 um
  pvc_top:  spares: 22 complete sets of 22, 308 cells, 0.95% of 32269 placed cells
  pvc_top:  spares: farthest row point (1448.9, 158.6) um is 87.8 um from a complete set, limit 100 um

The partition has five sets in the lane band, three in each pair channel and
five in the north band. The top has eleven in the port rows and eleven along
the strip. Its farthest point is the east end of the strip's lowest row.

The check was seen to fail. ``make check-spares-bad`` places the partition at
a pitch of 120 um, and the place stage stops:

::

  spares: 7 complete sets of 7, 98 cells, 0.37% of 26271 placed cells
  spares: farthest row point (173.4, 0.7) um is 62.7 um from a complete set, limit 50 um
  spares: a row point lies 62.7 um from the nearest complete set, over the limit of 50 um

A first attempt put the sets down before the incremental global placement
that follows scan stitching, so that the placer could make room for them. The
placer moved the unfixed spare cells apart, and the same check stopped that
build at 67.4 um, so the sets are now created after it.

Spare flop clocks
-----------------

The clock pins of the spare flops are tied low. The partition with spares was
built to its final stage and judged by sign-off on the checks that a tied
clock could upset (``structure, equiv, rtl, constrained, clocks, crossings,
electrical, placement, gatesim``, run spares-early). All nine passed, so the
flops stay off the tree:

::

  PASS  placement    4 of 4 items passed, 24 s
  PASS  structure    6 of 6 items passed, 32 s
  PASS  equiv        6 of 6 items passed, 146 s
  PASS  crossings    3 of 3 items passed, 646 s
  PASS  electrical   13 of 13 items passed, 895 s
          note: neither Liberty nor the SDC limits fanout
  PASS  rtl          7 of 7 items passed, 1105 s
  PASS  constrained  19 of 19 items passed, 1445 s
  PASS  clocks       10 of 10 items passed, 1445 s
  PASS  gatesim      24 of 24 items passed, 2091 s
  SIGNOFF PARTIAL pvc_part (not signed off): 9 passed; not run: ...

The tie nets hold 21 and 8 pins. Repair warns about them and leaves them, since they are ``dont_touch``.

Timing
------

Flow's final reports (extracted, SS and FF), against the build of main at
commit 35da2a9:

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS, main
     - setup WNS, spares
     - hold WNS, main
     - hold WNS, spares
   * - ``pvc_part``
     - +38.1 ps
     - +29.6 ps
     - +15.4 ps
     - +13.8 ps
   * - ``pvc_top``
     - +10.2 ps
     - +4.8 ps
     - +11.6 ps
     - +17.5 ps

The partition's worst path is the same in both builds, from ``rec_ready`` to
the record buffer's valid flags. Its slack at placement was the same
(+29.0 ps), and it parted after the clock tree (+4.9 against +27.8 ps after
that stage's repair). No path of the final reports passes through a spare
cell, so the difference comes from the placement around the sets. The setup
losses of 8.5 ps and 5.4 ps were not recovered.

Sign-off on the same build, logic, layout and timing groups (runs
spares-part and spares-top), against the release runs recorded in
``runs/signoff.csv``:

::

  pvc_part: SIGNOFF PARTIAL (not signed off): 19 passed; not applicable: frozen, antenna; not run: lock, design, bench, ...
  pvc_top:  SIGNOFF PARTIAL (not signed off): 19 passed; not applicable: frozen, antenna; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - figure
     - pvc_part, recorded
     - pvc_part, spares
     - pvc_top, recorded
     - pvc_top, spares
   * - setup slack
     - +42.4 ps
     - +19.9 ps
     - +13.0 ps
     - +9.4 ps
   * - hold slack
     - +15.5 ps
     - +13.9 ps
     - +13.2 ps
     - +18.1 ps
   * - cell area
     - 5,907.7 um2
     - 5,983.2 um2
     - 4,147.0 um2
     - 4,171.0 um2

The partition's setup slack moved by 22.5 ps, more than the 2% of the period
that sign-off's record check allows, so the next whole run fails that check
until it is run with ``--record``. The rebuilt check passes at both levels with
the committed spare maps.

The own shares on the final netlists of this build:

::

  PASS check-gating: partition 99.4%, top 94.2%, hierarchy 99.1% of flops behind a clock gate, limit 92%
  PASS check-slvt: partition 4.8%, top 19.0%, hierarchy 6.4% of cells SLVT, limit 35%
  PASS south_edge: partitions 8.64 um above the die's south edge, 3472 port buffers and 132 spare cells below them, 0 other cells below, 0 cells level with them

Not run on this build: sign-off's DRC and LVS decks, the function checks but
gatesim, and the own checks other than the shares and the floorplan rules.
