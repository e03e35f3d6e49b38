pvc_top clock tree 1: one tree to the partitions' registers, and the core gate enable
=====================================================================================

The trees of ``clk`` and ``pclk`` were built with ``make top-cts`` on
placement 2, with clock wires estimated on M5, the partition's LVT buffer list
(BUFx4, BUFx8, BUFx12f, root BUFx16f), a skew bound of 60 ps and a leaf slew
aim of 55 ps at SS. The constraints were then read again with the tree built,
and setup and hold were repaired at SS and FF together.

Tree and arrivals
-----------------

The partitions are sinks of the ``clk`` tree with the insertion of their own
trees, which their Liberty views give as ``max_clock_tree_path`` (278 to
307 ps at SS). The tree builder therefore balances the partition pins against
the top's registers, and one tree serves both: the trunk ends at the partition
pins and the top's own branches, gated ones included, go on to the registers.

The script then pads the whole tree at the ``clk`` port, one BUFx4 at a time,
until the mean arrival at the top's registers is within half a step of 595 ps.
The pad buffers stand beside the port and are kept from repair. Padding at the
port delays the partitions' registers by the same amount, so the top and the
partitions move together.

.. list-table::
   :header-rows: 1

   * - SS, placement estimates
     - top registers, mean (ps)
     - partition ``clk`` pins (ps)
     - partition registers (ps)
   * - tree built
     - 565.4
     - 278.2 to 350.9
     - about 560 to 630
   * - one pad buffer (22 ps)
     - 586.7
     - 300.6 to 373.3
     - about 580 to 650
   * - after repair
     - 585.6
     - 301.0 to 373.6
     - about 580 to 650

The partition registers are the pin arrival and the view's insertion of about
280 ps. ``pclk`` reaches its registers at 145.5 to 152.4 ps. The tree of
``clk`` has 20,285 um of wire, and the largest slew at a register is 55.5 ps
at SS. Estimated and extracted arrivals differ by about 50 ps, which is taken
up in run record route 1.

Core clock gate enable
----------------------

``u_core_gate`` is opened combinationally by the partitions' ``rec_valid``,
``rel_valid``, ``fill_credit`` and ``evt_fill_error``, which leave the
partitions at the end of a full clock-to-output and cross up to 630 um of the
strip to the gate at its centre. The gate's clock pin sits near the root of
the tree, 171 ps after the port on the extracted layout, so it captures about
400 ps before the registers behind it. The path fails at every stage and
cannot be closed in layout:

.. code-block:: text

   Startpoint: u_part0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_core_gate.u_icg (rising clock gating-check end-point clocked by clk)
        33.2    6.2  328.6 ^ u_part0/clk (pvc_part)
         2.8   23.7  518.6  847.2 ^ u_part0/evt_fill_error (pvc_part)
        29.0    5.5 1229.0 ^ u_core_gate.u_icg/ENA (ICGx2_ASAP7_75t_SL)
                    1004.4 ^ u_core_gate.u_icg/CLK (ICGx2_ASAP7_75t_SL)
                     943.1   data required time
                    -285.9   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - stage (SS)
     - worst start
     - slack of ``u_core_gate.u_icg/ENA`` (ps)
   * - placement, ideal clocks
     - partition ``rel_valid``
     - -619.1 before repair
   * - clock tree, repaired
     - ``u_part0`` ``evt_fill_error``
     - -437.2
   * - routed and extracted
     - ``u_part0`` ``evt_fill_error``
     - -285.9

The enable must be registered in the strip, or taken from registers near the
gate, so that the gate sees it one cycle after the partition output rises. The
constraints were left as they are.

Other paths
-----------

After repair the worst other paths ran from the top's reset register to the
``rel_ready`` and ``rec_ready`` pins of the outer partitions (-183 ps in the
first trial), where the ready outputs are forced low straight from the
synchronized reset at the centre. Global-route repair and the ECO closed them
(run record route 1).

.. list-table::
   :header-rows: 1

   * - after repair at SS and FF
     - placement estimates
   * - worst setup slack (ps)
     - -437.2 (core gate enable)
   * - total negative setup slack (ps)
     - -3,116
   * - worst hold slack (ps)
     - +1.2

Not checked
-----------

Arrivals here are the layout tool's estimates. The insertion of the
partition's registers is taken from its view, not from flat timing.
