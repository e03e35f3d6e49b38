pvc_top clock tree 2: core gate cloned by stretch of the strip (not kept)
=========================================================================

Sign-off 2 left the enable of the top's core clock gate 77.7 ps late, because
the single gate is the root of a gated tree that spans the strip and is
clocked at about 193 ps. This run cloned the gate into four, one for each
quarter of the die's width, each driving the gated registers of its quarter,
before the tree was built (498, 396 and 312 pins on the three clones, the rest
on the original gate).

The clones were clocked later, as intended (the original gate at 397 ps, the
east clone's output at 493 ps), but one enable net now had to reach all four,
and the enable arrived at 1,419.6 ps instead of 1,025.7 ps. After repair at
the tree the worst setup slack was -276.8 ps on ``u_fill_dist.pair_valid[6]``
to ``u_core_gate.u_icg``, worse than before, and the partition clock pins
moved from about 315 ps to 334 to 375 ps.

.. list-table::
   :header-rows: 1

   * - figure, SS after the tree
     - one gate (pvc_top-route-1 flow)
     - four clones
   * - worst setup slack (ps)
     - -206.3
     - -276.8
   * - enable arrival at the gate (ps)
     - 1,025.7 (final)
     - 1,419.6
   * - partition clk pins (ps)
     - 283 to 329
     - 334 to 375

The change was not kept. The enable is an OR of busy terms from registers
along the whole strip, so any gate, or any set of clones sharing it, waits for
a signal gathered over about 1.4 mm. The fix belongs in the RTL: one enable per
stretch of the strip, formed from the registers of that stretch only, each
driving its own gate.
