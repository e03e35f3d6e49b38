pvc_top clock 3: the port budgets' reference register in the flow
=================================================================

Laid out again from placement around the partition of the RTL with the
saturated-count rule, with every flow setting of release 1.2, the top failed
setup by 0.004 ps at sign-off on one fill input (timing-only run with the
partition's new views, dev14-top):

::

  FAIL  slack        35 of 36 items passed, 373 s
        fail setup/func/SS -4e-06 ns (at least 0), fill_tdata[4] to u_fill_dist.port_beat[4]$_DFF_P_/D

The flow's own final report gave the same path +18.2 ps. The data path was
the same in both, 289.9 ps through seven hold buffers and the input buffer,
and so was the capture clock (596.0 ps at the port register). The two differed
only in the register from which the 450 ps budget counts: sign-off took
``u_fill_dist.entries[2][37]`` at 646.7 ps, the flow
``u_rec_merge.g_half[1].u_node.head_data[105]`` at 628.7 ps.

Both take the register nearest the mean clock arrival, which the constraints
choose when they are read. Sign-off reads them on its extraction, one corner a
session. The repair and finish stages read them straight after the database,
before any parasitics, so the flow chose its register on timing without
wires. Release 1.2 recorded the same effect as a 15 ps offset
(pvc_top-clock-2) and gave hold repair a 30 ps setup margin to absorb it; on
this layout the offset was 18 ps, and hold repair took the rest.

Fix: the repair stage reads the routed extraction before the constraints
(and again after them, for their loads), and the finish stage reads the
repair stage's extraction before them, so that the flow chooses its
reference register on extracted timing. No setting changed; hold repair
still keeps 30 ps of setup.

.. list-table::
   :header-rows: 1

   * - figure
     - constraints before parasitics (dev14-top)
     - constraints after parasitics (dev14c-top)
   * - flow's reference register at SS
     - 628.7 ps (``u_rec_merge.g_half[1].u_node.head_data[105]``)
     - 645.2 ps (``u_rec_merge.g_pair[3].u_node.head_data[3]``)
   * - sign-off's reference register at SS
     - 646.7 ps (``u_fill_dist.entries[2][37]``)
     - 646.6 ps (``u_fill_dist.entries[0][40]``)
   * - worst fill input, flow's final report
     - +18.2 ps (``fill_tdata[4]``)
     - +19.2 ps (``fill_tdata[8]``)
   * - worst fill input, sign-off
     - -0.004 ps (``fill_tdata[4]``)
     - +17.7 ps (``fill_tdata[8]``)
   * - sign-off setup, worst
     - -0.004 ps
     - +17.7 ps
   * - sign-off hold, worst (FF)
     - not read
     - +10.1 ps (``fill_tdata[98]``; flow +10.1 ps)

The offset between the flow's and sign-off's fill-input figures falls from
18 ps to 1.5 ps. Both runs are timing-only (``--only slack,clocks,sdc,
constrained,exceptions,electrical``); the partition is the same in both.
