pvc_top clock 6: the hierarchy padded to 595 ps on the extraction
=================================================================

Release 1.4's hierarchy came 570.3 ps after ``clk`` at SS (own-checks-10),
24.7 ps before the neighbours' 595 ps, and ``check-clock-tree`` passed it,
since it held the mean only to a ceiling. The check now holds the mean to
595 ps within 8 ps both ways (Specification, section "Clock tree").

Cause
-----

The clock stage pads the tree at the ``clk`` port on the placement's
estimate. Routing then takes about 15 ps off it, and the ECO stage balanced
the partitions against the top on the extraction but never padded again:

::

  clock balanced SS: top registers 592.9 ps, hierarchy 585.9 ps (top +7.1 ps), ...
  clock: a pad would take the hierarchy from 585.9 to 608.9 ps, past the 595 ps target, and is left out
  clock routed SS: top registers 571.7 ps, hierarchy 570.9 ps (top +0.7 ps), ...
  clock final SS: top registers 579.5 ps, hierarchy 570.5 ps (top +9.0 ps), ...

Fix
---

After its balance on the extraction, the ECO stage adds pads at the ``clk``
port, each of the size in ``clock_pad_sizes`` that brings the hierarchy's mean
at SS nearest 595 ps, and keeps a pad only when that is nearer than without
it. A pad moves the mean by 15 ps or more, so the root buffer after the pads
and the last pad in front of it are then sized together, from
``clock_root_sizes`` and ``clock_pad_sizes``, to the nearest pair. The pads
are held from repair only after the loop, since a second pad on net ``clk``
must disconnect the first (the first attempt stopped with ODB-0370 there).

The hierarchy's mean in the flow, SS (``report_clock_arrivals``):

.. list-table::
   :header-rows: 1

   * - layout
     - routed, balanced
     - padded
     - pad and root sized
     - final
   * - release 1.4's routed top, pads only (5326c7a)
     - 570.4 ps
     - 593.4 ps (BUFx4_ASAP7_75t_L)
     - not run
     - 593.8 ps
   * - release-1.5-trial-1, pads only
     - 584.5 ps
     - 600.3 ps (BUFx6f_ASAP7_75t_L)
     - not run
     - 601.9 ps
   * - the same routed top, root sized alone
     - 584.5 ps
     - 600.3 ps
     - 598.5 ps (root BUFx12f)
     - 600.3 ps
   * - the same routed top, pad and root sized together (1ea016f)
     - 584.5 ps
     - 600.3 ps
     - 595.1 ps
     - 597.0 ps
   * - candidate of 1ea016f
     - 587.7 ps
     - no pad nearer
     - 594.2 ps (root BUFx12f, clock-stage pad BUFx4_ASAP7_75t_R)
     - 595.1 ps
   * - candidate of 353fb56
     - 581.8 ps
     - 597.6 ps (BUFx6f_ASAP7_75t_L)
     - 595.0 ps (root BUFx6f, clock-stage pad BUFx3_ASAP7_75t_R)
     - 596.7 ps

The repair and routing after the padding add 1.6 to 1.9 ps, since the pads'
new nets carry no parasitics until the stage's own extraction. The release
build's figures, with ``check-clock-tree`` on sign-off's extraction, are in
release-1.5.
