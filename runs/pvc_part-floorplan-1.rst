pvc_part floorplan 1: outline, macro row and pin budgets
========================================================

This run (``make floorplan``) fixed the trial outline of the partition. The
outline is recomputed from the netlist at every run until RTL freeze, so the
figures below are those of the netlist with ``RB_DEPTH`` at 24.

Outline
-------

The SRAM (fakeram_256x128) is 16.72 um wide and 84.00 um tall, with all its
signal pins on one long edge on M4. Each bank is a facing pair: the west macro
is mirrored (MY) and the east one is R0, so both pin edges face a channel that
holds the bank's arbiter and its address and data multiplexers. The channel is
24 um wide. After the 2 um keep-out on both sides it leaves 20 um of rows, which
is above the 14 um below which a row gets no tap, and it gives about 555 M3 and
416 M5 tracks for the roughly 530 signals (write data and read data of two
macros, address and control) that leave it at its north and south mouths.
The three pairs stand back to back with no gap, so no sliver of rows is left
between them, and the outer macros are flush with the west and east core edges.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value (um)
   * - pair width
     - 2 x 16.72 + 24.0
     - 57.44
   * - core width
     - 3 x 57.44, on the 0.054 um site grid
     - 172.37
   * - area to fill
     - 5,160.6 um2 of cells with their scan twins + 8,426.9 um2 of SRAMs
     - 13,587.5 um2
   * - core area
     - 13,587.5 / 0.53
     - 25,637 um2
   * - core height
     - 25,637 / 172.37, rounded up to 0.27 um rows
     - 148.77
   * - lane band (south)
     - (148.77 - 84.00) x 5,306 / 9,170 (lane flops over all flops), rounded down to rows
     - 37.26
   * - north band
     - 148.77 - 84.00 - 37.26
     - 27.51
   * - die margin
     - west and east 1.08, north and south 0.54, so that the M1 and M2 rails end inside the die
     - 174.53 x 149.85 die

Taps are placed every 25 um in each row (the rule is 30 um). The M6 straps are
the supply pins. The 82 ``rd_*`` pins are on the south edge on M5, each lane's
under its own half (lane 0 west), and the other 310 signal pins are on the north
edge on M5, with ``clk`` within 5 um of its centre.

Pin budgets
-----------

The top's budgets count from the mean clock arrival at the registers, and the
partition's registers are balanced to the same 595 ps arrival as the top's. A
partition pin budget is therefore the top's budget plus what the top puts
between its port and the partition pin, plus 25 ps for the difference between
the two levels' mean arrivals.

.. list-table::
   :header-rows: 1

   * - pins
     - derivation
     - budget (ps)
   * - ``rd_*`` in and out
     - 330 at the top port, 20 for the top's port buffer (BUFx4, SS), 5 for the
       short wire from the south port rows, 25 for arrival difference
     - 380
   * - ``fill_*``, ``cfg_*``, ``rec_ready``, ``rel_ready`` in
     - the top's strip register (about 60 ps clock to output) and up to 150 um of
       buffered wire (about 90 ps) need about 150; the budget gives the top three
       times that and leaves the partition 358 ps to its input registers
     - 450
   * - ``rec_*``, ``rel_*``, ``fill_credit``, ``evt_fill_error`` out
     - the same wire to the strip's merge and credit registers plus their setup
     - 450
   * - ``scan_in``, ``scan_out`` (functional mode)
     - as the strip pins
     - 450
   * - every pin in shift mode
     - the top's shift budget
     - 3,000

Check of the floorplan rules
----------------------------

``scripts/check_floorplan.tcl`` holds a layout to these rules. To show that it
catches a wrong setting, the floorplan was made once more at 60% utilization
(``make check-floorplan-bad``), and the check failed as it should:

.. code-block:: text

   floorplan: cells 5160.6 um2, macros 8426.9 um2, core 172.37 x 131.49 um, lane band 27.27 um
   FAIL utilization: 60.3% of the core, target 53%
   1 checks failed

The same check passed on the floorplan and on the placed partition.
