pvc_top flat 1: the top's output paths in flat timing
=====================================================

With the pad buffer of pvc_top-clock-5 left out, the project's flat timing
check (both netlists and extractions, one corner a session) failed at SS,
while the top's own timing-only sign-off passed:

::

  FAIL check-flat-timing: worst setup -14.3 ps, worst hold +6.9 ps over 4 of 4 corner and mode sessions

Cause
-----

The failing path ran from the reset synchronizer to ``fill_tready``. The
synchronizer's output reached the ``fill_tready`` gate through eight buffers
of the core reset's tree (281 ps from the register's clock pin to the port),
because repair had hung the gate among the reset's 145 loads:

::

  636.7 ^ u_rst_sync.u_sync.stage2$_DFF_P_/CLK
  697.9 v u_rst_sync.u_sync.stage2$_DFF_P_/QN
  ...   rebuffer8026, load_slew13078, rebuffer8038, 8020, 8146, 8030, load_slew12559, rebuffer8006
  863.9 ^ remap21914/Y (AND2x4)
  917.6 ^ fill_tready (out)
  -14.3   slack (VIOLATED)

The flow and sign-off passed the same path because they count the 450 ps
budget from a different register. Sign-off's view of the top takes the top
register nearest the top registers' mean arrival, and the flow does the
same. Flat timing takes the register nearest the whole hierarchy's mean,
which is a partition register. Its clock leaves the top's tree at the trunk,
so a launch from the top's strip gets little reconvergence credit against it
(7.9 ps against the flow's 22.3 ps on the same launch), and the top's
registers sat 5 to 9 ps after the hierarchy's mean at SS. On the record
outputs the flow read +21.8 ps where flat timing read -2.6 ps for the same
arrival (``rec_tdata[83]``, 925.1 ps at the port in both). Sign-off's
session of the top gave +68 to +87 ps for the same outputs: its reference
register's clock arrives there 627 ps after the edge, against the flow's
536 ps, and why its reference path is that much later was not traced.

Attempts
--------

1. The gates that drive outputs straight from the core reset get a branch of
   their own at the synchronizer, as the Specification places the
   synchronizer for (section "Floorplan", the ready outputs are forced low
   straight from its output). The place stage finds them by tracing the
   synchronizer's output through buffers and inverters to the gates that
   drive output ports (one gate, for ``fill_tready``), gives them a buffer
   driven by the synchronizer, and holds that buffer, its net and the
   synchronizer's net from repair. A first version held only the new buffer
   and net, and repair buffered the synchronizer's net and put the branch
   seven cells down the tree again (flat -16.5 ps on the same port, and the
   rebuilt tree left a top register at 652 ps, hierarchy skew 98.1 ps).
   With the synchronizer's net held: ``fill_tready`` +144.6 ps in the top's
   sign-off view, and the flat check's worst became the record outputs:

   ::

     FAIL check-flat-timing: worst setup -2.6 ps, worst hold +15.2 ps over 4 of 4 corner and mode sessions
       (rec_tdata[83] from u_rec_merge.u_root.head_data[83])

2. The record, action and release output registers placed under their pins,
   as the fill input registers are. The tree builder then reached the top's
   registers later (626.0 ps against 596.0 ps when built), the balance took
   the partitions with them, and the hierarchy came to 604.6 ps in the flow,
   over the 595 ps limit. Not adopted.

3. The ECO stage's last setup repair keeps 50 ps instead of 25, which covers
   the 24 ps between the flow's and the flat check's view of the output
   paths. No other setting changed. The flat check then passed:

   ::

     PASS check-flat-timing: worst setup +1.4 ps, worst hold +15.2 ps over 4 of 4 corner and mode sessions
     PASS check-clock-tree: partitions 264.6 ps from their pins with 26.4 ps skew (limits 350 and 80), hierarchy 570.3 ps from clk with 62.7 ps skew (limits 595 and 100)

   The worst flat path is now ``rec_tdata[80]``. Its register, an INVx1 and
   the port buffer (BUFx2) are RVT cells at 95, 87 and 99 ps, which the
   repair did not resize although the flow read the path at +25.6 ps, inside
   its margin. Why the repair left these cells is not known; the margin of
   +1.4 ps stays open.

.. list-table::
   :header-rows: 1

   * - figure (dev builds of the top, same partition)
     - pad left out
     - attempt 1
     - attempts 1 and 3
   * - flat setup, SS (worst path)
     - -14.3 ps (``fill_tready``)
     - -2.6 ps (``rec_tdata[83]``)
     - +1.4 ps (``rec_tdata[80]``)
   * - flat hold, FF
     - +6.9 ps
     - +15.2 ps
     - +15.2 ps
   * - top sign-off setup (SS) and hold (FF), timing-only
     - +28.9 ps, +13.7 ps
     - +7.4 ps, +18.4 ps (first version of attempt 1)
     - +24.3 ps, +17.2 ps
   * - hierarchy insertion (SS), top registers against its mean
     - 581.1 ps, +5.1 ps
     - 570.0 ps, +8.2 ps
     - 570.3 ps, +9.2 ps

The reset branch is ``ready_reset_buffer`` in the top's netlist. The top's
pins, abstract and spare map are unchanged.
