pvc_top clock 5: a pad buffer that overshoots the target
========================================================

The candidate build of bd91911 (the pin plans; release-1.4-trial-3) failed
one own check:

::

  FAIL SS hierarchy: 77718 registers, insertion mean 599.9 ps (581.7 to 621.5), skew 39.8 ps
  INFO SS top registers: 4358, insertion mean 604.5 ps (581.7 to 621.5), +4.5 ps from the hierarchy's mean
  FAIL check-clock-tree: partitions 262.9 ps from their pins with 26.4 ps skew (limits 350 and 80), hierarchy 599.9 ps from clk with 39.8 ps skew (limits 595 and 100)

Cause
-----

The top's clock-tree stage pads the whole tree at the ``clk`` port until
the hierarchy's mean arrival reaches the 595 ps of the Specification. It
stopped when the arrival lay within half a pad's step of the target, but it
learned the step only from the first pad, so a tree short of the target by
any amount always got one pad. The partition with the pin plans has a
smaller tree (529 buffers, 262.9 ps from its pin against 271.7 ps in trial
2; pin-plan-1), and the balanced tree came to 594.3 ps, 0.7 ps short. The
one pad added 19.8 ps:

::

  clock balanced SS: top registers 599.4 ps, hierarchy 594.3 ps (top +5.1 ps), ...
  clock: 1 pad buffers of BUFx4_ASAP7_75t_L at the clk port
  clock tree padded SS: top registers 619.1 ps, hierarchy 614.1 ps (top +5.0 ps), ...
  clock final SS: top registers 604.5 ps, hierarchy 600.2 ps (top +4.3 ps), ...

Routing then took about 14 ps off the placement's estimate, as in earlier
builds, and sign-off's extraction gave 599.9 ps.

Fix
---

A pad whose arrival overshoots the target by more than the shortfall that it
closes is taken out again, and the padding ends. No setting changed; the
target stays 595 ps. With the same partition:

::

  clock: a pad would take the hierarchy from 594.3 to 613.9 ps, past the 595 ps target, and is left out
  clock: 0 pad buffers of BUFx4_ASAP7_75t_L at the clk port
  clock final SS: top registers 586.2 ps, hierarchy 581.3 ps (top +4.8 ps), ...

.. list-table::
   :header-rows: 1

   * - figure
     - one pad (release-1.4-trial-3)
     - pad left out (dev build of bf446ab's flow)
   * - hierarchy insertion at SS, sign-off extraction, skew
     - 599.9 ps, 39.8 ps
     - 581.1 ps, 49.2 ps
   * - top registers against the hierarchy's mean, SS and FF
     - +4.5 ps, -6.5 ps
     - +5.1 ps, -6.5 ps
   * - partition, from its pin (SS)
     - 262.9 ps, skew 26.4 ps
     - 262.6 ps, skew 26.3 ps
   * - top sign-off setup and hold (timing-only run)
     - +12.3 ps, +14.2 ps
     - +28.9 ps, +13.7 ps

Own checks of the dev build, on the candidate's partition sign-off folder
(the partition is byte-equal) and the dev build's timing-only top run:

::

  PASS check-clock-tree: partitions 262.6 ps from their pins with 26.3 ps skew (limits 350 and 80), hierarchy 581.1 ps from clk with 49.2 ps skew (limits 595 and 100)
  FAIL check-flat-timing: worst setup -14.3 ps, worst hold +6.9 ps over 4 of 4 corner and mode sessions

With the pad gone the whole tree is 20 ps earlier, and flat timing then
missed one output, which pvc_top-flat-1 takes up. The top's pins, abstract
and spare map are unchanged by the fix (the spare cells are placed before
the tree).
