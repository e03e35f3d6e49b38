pvc_top clock tree 3: strip gated by stretch
============================================

The RTL of commit "Gate the top's strip by stretch" replaces the single core
gate by seven: a central gate, a gate for each quarter-point node group and
a gate for each pair node group, each opened by registers of its own stretch
or of the stage just upstream. The top was synthesized again, placed with
each gate in the placement region of the registers it clocks, and its tree
built and repaired (``make top-cts``). Slacks are at SS after repair, with
the tree built and estimated parasitics.

A first pass kept the partitions' ``fill_error_taken`` registers in the
quarter-point regions, as the old placement script did. The central gate's
enable then came 360 um from ``fill_error_taken[1]`` and met by only 14.4 ps.
Those registers, and the fill credits' first stage, now sit in the centre
with the logic they feed, and the port paths got a repair margin of 25 ps,
since sign-off 2 had found ``fill_tdata`` paths short by up to 19 ps that the
flow had passed at its 5 ps margin. The table gives the second pass.

.. list-table::
   :header-rows: 1

   * - gate
     - clock at the gate (ps)
     - enable arrives (ps after the edge)
     - slack (ps)
     - worst enable source
   * - ``u_core_gate``
     - 428.3
     - 333.9
     - +32.6
     - ``u_rec_merge.g_half[1].u_node.head_valid``
   * - ``g_half_gate[0]``
     - 435.4
     - 399.1
     - +27.8
     - ``u_rec_merge.g_half[0].u_node.head_valid``
   * - ``g_half_gate[1]``
     - 432.7
     - 337.1
     - +39.3
     - ``u_fill_dist.count[0]``
   * - ``g_pair_gate[0]``
     - 449.4
     - 387.0
     - +32.2
     - ``u_rst_sync.u_sync.stage2``
   * - ``g_pair_gate[1]``
     - 454.9
     - 265.5
     - +153.9
     - ``u_fill_dist.g_half[0].valid``
   * - ``g_pair_gate[2]``
     - 446.7
     - 291.7
     - +95.9
     - ``u_rst_sync.u_sync.stage2``
   * - ``g_pair_gate[3]``
     - 433.0
     - 348.1
     - +36.8
     - ``u_rst_sync.u_sync.stage2``

.. list-table::
   :header-rows: 1

   * - figure, SS after the tree
     - one gate (pvc_top-cts-1 flow)
     - seven gates
   * - worst setup slack (ps)
     - -206.3
     - +4.7
   * - gate clock arrival (ps)
     - about 193
     - 428.3 to 454.9
   * - top registers, mean arrival (ps)
     - 595 (target)
     - 609.1
   * - partition clk pins (ps)
     - 283 to 329
     - 343.4 to 369.4
   * - worst hold slack, SS and FF, with the 20 ps margin (ps)
     - met
     - +20.0

The worst remaining setup paths are port paths into the record root
(``rec_tready`` to ``u_rec_merge.u_root.head_data``, +4.7 ps), into the action
queue's count (``rel_ready``, +5.9 ps) and into the fill ready register
(``fill_tvalid``, +6.2 ps). The 135 fill input registers were placed under
their pins and held there. Routing followed.
