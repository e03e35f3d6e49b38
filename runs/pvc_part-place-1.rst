pvc_part placement 1: scan, supplies and spreading
==================================================

The partition was placed with ``make place``: timing-driven global placement,
scan chains stitched by location, incremental placement, port buffers, design
repair and legalization, then timed at SS with ideal clocks, the locked
uncertainty, 5% OCV on cells and nets and 10% on the SRAMs.

.. image:: pvc_part-place-1.png

Unconnected supplies after the scan swap
----------------------------------------

The floorplan check found 18,340 supply pins on no net. The scan flops are made
anew under the names of the flops that they replace, after the power grid had
connected the supplies, so none of the 9,170 scan flops had VDD or VSS. The
supplies are now connected again after the swap and after every step that adds
cells.

Empty channels
--------------

At a placement density of 0.62 the cells gathered in the middle of the die and
left the channels of banks 0 and 2 and the west and east ends of both bands
empty, so the bank logic of the outer pairs sat away from its macros. The free
area is only about a third occupied, and at a density of 0.40 the cells spread
over both bands and all three channels.

.. list-table::
   :header-rows: 1

   * - placement density
     - worst setup slack (ps)
     - total negative slack (ps)
     - worst hold slack (ps)
     - utilization
   * - 0.62
     - +16.6
     - 0
     - +9.0
     - 54.2%
   * - 0.40
     - +18.6
     - 0
     - +8.8
     - 54.4%

The worst path now runs from ``rel_ready`` through eight cells of the slot
table's queue logic:

.. code-block:: text

   Startpoint: rel_ready (input port clocked by clk)
   Endpoint: u_slot_table.queue_data[31]$_DFFE_PP_
    450.0  450.0 v input external delay
     ...
          757.5   data arrival time
          776.0   data required time
           18.6   slack (MET)

Earlier runs of the same netlist, before the test ports were freed for repair,
had the compare's population count as the worst path (state_q to state_count
through a chain of full adders, -28.9 ps with ideal clocks). Both are inside the
-42 ps target, and neither needs an exception.

The placed netlist has 27,709 cells besides taps, 6.3% of them SLVT (the port
buffers chosen by repair are SLVT), and 99.4% of its flops are behind a clock
gate.

Scan and equivalence
--------------------

All 9,170 flops were swapped for their scan twins, and the 707 clock gates that
synthesis inferred had their test pins moved from a tie cell to ``test_mode``.
The four chains have 2,293, 2,293, 2,293 and 2,291 flops, and the floorplan check
traced each from its ``scan_in`` pin to its ``scan_out`` pin. The placed netlist
was proved equal to the RTL with ``scan_en`` and ``test_mode`` held at 0, in
20 s. ``signoff run --early`` on the placed DEF passed lock, placement (taps),
exceptions, constrained and sdc.

Not checked
-----------

The clock tree is not built, so hold, skew and the port budgets against the
real mean arrival are not judged yet. Nothing was routed, so overflow and DRC
have no figure. The SRAMs have typical-only timing, so every figure on a path
through them is an estimate.
