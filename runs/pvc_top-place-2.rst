pvc_top placement 2: partition timing views, scan chains and the port rows
==========================================================================

The top was synthesized again from the changed RTL and placed with ``make
top-place``, now with the partition's own abstract (174.528 x 148.770 um) and
its Liberty views, so that every path through a partition pin is timed. The
floorplan step swaps the top's 4,454 flops for their scan twins and gives the
281 inferred clock gates ``test_mode`` on their test pins. The placement step
stitches the top's chains after global placement. Slacks are at SS with ideal
clocks.

Scan chains
-----------

Each flop is traced from its clock pin back through buffers and clock gates to
its clock port. The ``clk`` flops are cut from west to east into three
stretches of equal count, and each chain runs east along the south half of its
stretch and back west along the north half, so both ends lie near the scan
ports on the west edge. The ``pclk`` flops form a chain of their own. A chain
that would end on a synchronizer's first stage has its last two flops swapped.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - last flop
   * - 0
     - clk
     - 1,445
     - ``u_rec_merge.g_pair[0].u_node.head_data[44]``
   * - 1
     - clk
     - 1,445
     - ``u_fill_dist.entries[1][131]``
   * - 2
     - clk
     - 1,444
     - ``u_rec_merge.u_root.head_data[9]``
   * - 3
     - pclk
     - 120
     - ``u_apb.write_q``

The partitions' 32 chains pass through the top on ``scan_in[35:4]`` and
``scan_out[35:4]`` with a buffer at each port. ``scan_en`` and ``test_mode``
each drive a single port buffer, from which repair builds the tree. In layout
both have only their hold repaired, since shift runs them against a 10 ns clock
and their setup at 833 ps held the worst path at -134 ps from ``scan_en`` to
the far scan enables.

Strip logic in the port rows
----------------------------

The first run with the views ended at -1,183.6 ps. Legalization had put 88
logic cells, 341 repair buffers and two clock gates of ``u_regs`` into the
port rows under the partitions, 150 um below their registers, since those are
the nearest rows to a spot over a partition:

.. code-block:: text

   clockgate$_41 ICGx2_ASAP7_75t_R 689.58 5.94
     GCLK _05593_ 9 loads
        u_regs.fill_error_count[48]$_SDFFE_PP0P_ 675.108 161.46

A placement blockage over the port rows cured that, but it also kept out the
hold buffers of the read returns, which belong there (run record route 1). Each
legalization is now followed by a step that keeps in the port rows only the
cells on a read-return net, from port to partition pin, and moves the rest to
the strip's lower edge.

Partition outputs
-----------------

Repair left the nets from partition outputs unbuffered where they are long,
with slews up to 2.5 ns at the OR tree of the core clock gate's enable and at
the scan output buffers on the west edge. Each partition output whose net spans
more than 50 um now gets a BUFx6f beside its pin after global placement (485
of them), and repair goes on from there. The electrical report is then clean.

Results
-------

.. list-table::
   :header-rows: 1

   * - change
     - WNS (ps)
     - TNS (ps)
   * - views read, nothing else changed
     - -1,183.6
     - -93,049
   * - port rows closed to strip logic
     - -121.2
     - -54,759
   * - buffers beside partition outputs
     - -134.2
     - -65,425
   * - no setup on ``scan_en`` and ``test_mode`` in layout
     - -7.3
     - -12.7
   * - density 0.35, routability-driven (route 1)
     - -51.9
     - -261.2

The last row is the placement that was routed. It has a worst hold slack of
+21.2 ps. The density went from 0.6 to 0.35 because at 0.6 the strip's
horizontal layers overflowed in global routing beside the centre region (run
record route 1).

Not checked
-----------

The chains were not shifted in simulation, and the placed netlist was not
proved equal to the RTL.
