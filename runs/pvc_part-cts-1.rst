pvc_part clock tree 1: SRAM clock pins
======================================

The tree of ``clk`` was built with ``make cts`` on the placed partition, with
clock wires estimated on M5, an LVT buffer list (BUFx4, BUFx8, BUFx12f, root
BUFx16f), a skew bound of 60 ps and a leaf slew aim of 55 ps at SS. The
constraints were then read again with the tree built, so that port budgets
count from the mean register arrival, and setup and hold were repaired at SS
and FF together. The six SRAM clock pins were taken off the root-gated clock
before the tree was built and joined to it afterwards. This run decided where
they join.

The register tree itself came out the same in every trial: 9,170 sinks, 732
buffers, nine levels at most, and register arrivals of 288 to 320 ps at SS
without derates.

SRAM clock attachment
---------------------

In the first trial each SRAM pin was connected to the register leaf net whose
driver stood nearest. Near banks 1 and 2 every leaf of the root-gated clock
lies far from the pins, because the registers there sit behind group gates,
so four SRAMs landed on one leaf with up to 72 um of extra wire. That leaf's
buffer then took 155 ps, and both its registers and the SRAMs were clocked
about 250 ps late:

.. code-block:: text

    155.5  431.2 ^ clkbuf_leaf_68__09939_/Y (BUFx4_ASAP7_75t_L)
          551.5 network latency g_bank[2].u_bank.g_macro[1].u_sram.u_mem/clk

Each SRAM now gets a buffer of its own, placed in the channel beside its clock
pin, of the same cell as the nearest register leaf buffer. Fed from the same
net as that leaf buffer, the SRAMs still arrived 30 to 50 ps after the
registers, because of the long wire to the new buffer. Fed from one level
higher, they arrive with the registers.

.. list-table::
   :header-rows: 1

   * - attachment
     - SRAM clock against mean register arrival (SS)
     - worst SRAM input hold before repair (ps)
     - worst setup after repair (ps)
     - hold buffers
   * - nearest register leaf net
     - about +250 ps
     - -192.5
     - -10.4
     - 5,107
   * - own buffer, fed like the nearest leaf
     - +30 to +50 ps
     - -42.8
     - +32.2
     - 1,734
   * - own buffer, fed one level above the leaf
     - -0.4 to +6.5 ps (FF: -3.8 to +1.2)
     - -17.6
     - +21.6
     - 1,303

Figures are from the layout tool's timer on placement estimates, with a hold
margin of 10 ps. The third setting is kept (``sram_clock_levels_up 2``). The
SRAM clock pins therefore have no intended offset from the registers, the read
path and the request path keep their full cycle, and the 50 ps of hold at the
SRAM inputs is met by hold buffers. The specification's clock tree table can
take 0 ps (within 7 ps) for the SRAM clock pins.

Not checked
-----------

The SRAM view is typical only, so the SRAM hold and setup figures are
estimates. The clock tree was judged on placement estimates here, and on the
extracted layout by the sign-off command afterwards (run record route 1).
