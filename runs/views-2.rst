views 2: the partition's views in the top
=========================================

``check-views`` now judges the partition's views inside the top. Both sides
are timed under the top's own constraints, once with the partition's Liberty
views and once flat with the partitions' netlists and extraction, and every
partition pin must agree within 5 ps in the optimistic direction, as each
level's views must alone. The layouts were built from commit 71661c9 with
the changes of this record: the partition with its clock entry buffer and held
port buffers, on its grid with the row-end strap pairs, and the top rebuilt on
it before its clock tree step followed the partitions' measured insertion.

Causes in release 1.0
---------------------

The report paths of the worst pins in the check's own sessions split the
figure of views-1 into three parts. At ``u_part5/rd_data[13]`` (SS, setup
7.1 ps optimistic) and ``u_part5/rd_data[18]`` (FF, 11.8 ps):

.. list-table::
   :header-rows: 1
   :widths: 55 15 15

   * - part
     - SS
     - FF
   * - launch reference of the top's port delays, flat against view
     - 3.4 ps
     - 9.0 ps
   * - clock at the partition's ``clk`` pin, later with the view
     - 5.8 ps
     - 5.2 ps
   * - setup arc of the view from ``clk``, against the flat path
     - -2.1 ps
     - -2.5 ps
   * - data arrival and slew at the pin
     - 0.0 ps
     - 0.0 ps

The top counts its port delays from the register nearest the mean clock
arrival. With the views that is a top register (SS:
``u_fill_dist.entries[1][72]``), and flat it is a partition register
(``u_part6/u_fill_sink.entry[10][18]``), whose late arrival is 3.4 ps later.
Only the inputs fed from the top's ports see it, which is why the read
returns stood out. It is a property of the top's constraints, not of the
view, so the flat side now takes the view side's register and the check prints
the flat hierarchy's own choice and its offset. The clock part is the lumped
pin load: the top's BUFx4 leaf driver takes 50.1 ps into the 13.8 fF lump and
45.6 ps into the wire. The data side is not a part of it at the inputs: the
top's path to the pin is the same on both sides, and the slew at the pin is
11.95 ps against 11.97 ps.

With the launch reference held equal, release 1.0 still fails at SS on the
early arrival of outputs, which carry the clock part alone:

::

  FAIL lib_timing pvc_part SS in pvc_top: 8344 figures compared, most optimistic +5.8 ps (u_part1/rec_data[95] min_fall at top), 32 pins with a path on one side only, each explained, 8 problems
  PASS lib_timing pvc_part FF in pvc_top: 8344 figures compared, most optimistic +4.5 ps (u_part5/evt_fill_error min_fall at top), 32 pins with a path on one side only, each explained

Fix
---

The partition's ``clk`` pin now drives an entry buffer (BUFx8_ASAP7_75t_L)
in the top row right under the pin, inserted after the tree is built and kept
from repair. It drives the 86 um to the root buffer, so the pin carries 0.8 fF
and a short wire, and that wire is inside the view's arcs. The clock at
``u_part0/clk`` then reads 0.7 ps later with the view than flat at SS, against
4.0 ps before, and every read-return input agrees within 0.1 ps.

The first layout with the entry buffer alone read 11.9 ps at SS on
``u_part3/rec_data[46]`` early arrival. Timing repair at the clock-tree stage
had moved 59 port buffers more than 10 um from their pins (``output4043`` by
32.6 um), away from the sagging rails, and the wire between pin and buffer
became a lumped 5.2 fF pin load in the view, the same fault as at the clock
pin. Every port buffer is now held at its pin (FIRM) from placement on, and
one port (``scan_in[3]``, not timed in the functional mode) still has its
first cell 45 um away, as in release 1.0.

The earlier trial moved the root buffer itself under the pin. That changed
the partition's insertion (353.5 to 330.6 ps) while the top's tree kept its
fixed target, and its in-context figures still held the launch reference,
which follows the partition's registers in the flat hierarchy only. Here the
tree is built as before with a buffer in front of it, the port buffers stay
at their pins, and the check holds the launch reference equal.

::

  PASS lib_timing pvc_part SS in pvc_top: 8344 figures compared, most optimistic +2.8 ps (u_part5/fill_credit min_rise at top), 32 pins with a path on one side only, each explained
    launch reference of clk on both sides: u_regs.act_count[21]$_SDFFE_PP0P_/CLK
    clk: the flat hierarchy's own reference u_part5/u_fill_sink.write_data[142]$_DFFE_PP_/CLK is -10.5 ps from u_regs.act_count[21]$_SDFFE_PP0P_/CLK
    u_part0/rec_data[0] max_rise max_fall min_rise min_fall: no path in the flat netlists, the pin is left open by the top
    u_part0/rst_n hold: no arc in the view, the partition's constraints take out its hold (set_false_path -hold -from rst_n)
  PASS lib_timing pvc_part FF in pvc_top: 8344 figures compared, most optimistic +2.1 ps (u_part1/fill_credit min_rise at top), 32 pins with a path on one side only, each explained

The 104 figures with a path on one side only belong to 32 pins, each listed
by name. ``rec_data[2:0]`` of every partition (96 figures) is left open by
the top, which writes the partition index into those bits itself, and the
hold of ``rst_n`` (8 figures) is taken out by the partition's constraints.
Any other one-sided figure fails the check.

``make check-views-context-bad`` times a copy of the SS view whose
``rd_data[13]`` setup tables are 20 ps shorter, and the check fails on it:

::

  FAIL lib_timing pvc_part SS in pvc_top: 8344 figures compared, most optimistic +20.0 ps (u_part6/rd_data[13] setup at top), 32 pins with a path on one side only, each explained, 8 problems

.. list-table:: Before and after, SS unless noted
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - release 1.0
     - views-2
   * - in the top, most optimistic, views-1 method (SS, FF)
     - 7.1 ps, 11.8 ps
     - not timed, reference offset 10.5 ps, 0.1 ps
   * - in the top, most optimistic, launch reference held (SS, FF)
     - 5.8 ps, 4.5 ps
     - 2.8 ps, 2.1 ps
   * - figures beyond 5 ps (SS, FF)
     - 648, 640 (8, 0 with the reference held)
     - 0, 0
   * - read-return setup, most optimistic, reference held (SS, FF)
     - 3.8 ps, 2.8 ps
     - 0.1 ps, 0.0 ps
   * - partition insertion from its pin, mean (check-clock-tree)
     - 271.3 to 274.8 ps
     - 298.1 to 301.0 ps
   * - partition skew
     - 32.9 ps
     - 30.9 ps
   * - partition ``clk`` pins in the top
     - 299.0 to 327.2 ps
     - 257.7 to 277.1 ps
   * - hierarchy insertion mean and skew
     - 588.5 ps, 59.5 ps
     - 565.3 ps, 56.9 ps

Not checked
-----------

``check-views`` as a whole fails on this layout, on the top's own view: the
rebuilt top's view is 7.3 ps (SS) and 8.7 ps (FF) optimistic on the setup of
``rel_ready``, and 6.6 ps and 6.7 ps on ``rst_n``, against 4.6 ps in release
1.0. The top's placement had also stopped on ``scan_out[31]``, whose port
buffer repair had removed, so outputs now get their buffer back as inputs do.
The hierarchy's mean insertion of 565.3 ps lies 30 ps under the 595 ps that
the channel controllers see, because the top's tree placed no pad buffer at
its port on this run. Neither level's whole sign-off, the flat timing check
of the hierarchy nor the top's sign-off timing was run on these layouts.
