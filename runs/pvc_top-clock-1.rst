pvc_top clock 1: the top's tree balanced against the built partitions
======================================================================

In the trial of pvc_part-grid-1 the top, rebuilt on a partition with the
row-end strap pairs, came out of its clock tree step with its own registers at
a mean arrival of 542.2 ps against the hierarchy's 567.0 ps at SS, and the
flat hierarchy missed setup by 11.3 ps on read-return and fill port paths.
The top's sign-off counts its port budgets from the mean of its own registers,
the flat hierarchy from the mean of all registers, so the two then disagree by
the offset.

Cause
-----

The clock tree step left the balance between the top's registers and the
partitions to the tree builder, which reads the partition's insertion only as
the least and greatest clock-tree path of its Liberty view, and then padded
the whole tree at the port until the top's registers reached a fixed 595 ps.
Nothing compared the top's registers with the partitions' registers, so a
partition whose tree came out a few buffers different moved the offset by
tens of picoseconds without any step noticing.

Fix
---

* The partition's views step measures, on its routed and extracted layout,
  the mean, least and greatest clock arrival at its 9,176 registers from the
  ``clk`` pin at pin slews of 0, 20, 40 and 80 ps, and writes them beside the
  Liberty view (``pvc_part_SS.insertion`` and so on). The top's stages depend
  on these files, so a changed partition rebuilds the top's tree.
* After the tree is built the top takes each partition's register arrival as
  its pin arrival plus that insertion at the pin's slew, and balances the
  partitions against its own registers, averaged over SS and FF: a buffer in
  front of an early partition's pin, a buffer on each of the top's branches
  where they leave the partitions' trunk when the latest partition is late by
  more than half a buffer, and then sizing of the drivers.
* The ECO stage repeats the balance on the extracted layout. The placement's
  estimate of the tree had left the top's registers 13 to 16 ps early once
  routed.
* Extraction in the flow runs in OpenROAD with the kit's via resistances, as
  sign-off's does. With the layout tool's own extraction the flow read the
  top's registers 0.2 ps from the hierarchy's mean, while sign-off's
  extraction put them 26 ps later and the flat check +9.7 ps from it.
* The ECO takes out the hold buffers between the read-return ports and the
  partitions and those on paths within the setup margin, which earlier stages
  had put in on estimated clocks, and repairs hold again on the extraction.
  Before this, ``rd_valid[8]`` held by 80 ps at FF through five hold buffers
  while its setup missed by 4.3 ps at SS in the top's sign-off.

The clock-tree stage of the final build reads, in its log:

::

  clock tree built SS: top registers 585.1 ps, hierarchy 584.6 ps (top +0.5 ps), partition registers 560.6 to 599.0 ps, every register 531.7 to 612.1 ps
  clock tree built FF: top registers 365.8 ps, hierarchy 373.0 ps (top -7.2 ps), partition registers 357.5 to 388.0 ps, every register 338.3 to 397.8 ps
  clock: u_part4 delayed by a buffer at its clk pin, from +16.4 to -2.6 ps against the top
  clock: u_part6 delayed by a buffer at its clk pin, from +9.9 to -8.1 ps against the top
  clock balanced SS: top registers 587.9 ps, hierarchy 586.6 ps (top +1.3 ps), partition registers 573.4 to 599.3 ps, every register 544.6 to 612.4 ps
  clock balanced FF: top registers 366.9 ps, hierarchy 374.0 ps (top -7.1 ps), partition registers 360.9 to 388.1 ps, every register 341.6 to 397.9 ps

Results
-------

Flat figures are those of ``check-clock-tree`` and ``check-flat-timing`` on
both levels' sign-off netlists and extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0 (own-checks-4)
     - grid-1 trial (pvc_part-grid-1)
     - release 1.1 (own-checks-5)
   * - top registers against the hierarchy's mean, SS
     - -1.0 ps
     - -24.8 ps
     - -1.8 ps
   * - top registers against the hierarchy's mean, FF
     - -6.5 ps
     - not measured
     - -7.3 ps
   * - hierarchy insertion, SS
     - 588.5 ps
     - 567.0 ps
     - 587.3 ps
   * - hierarchy spread, SS
     - 555.5 to 615.0 ps (59.5 ps)
     - not measured
     - 560.9 to 608.8 ps (47.9 ps)
   * - hierarchy insertion and spread, FF
     - 373.7 ps, 52.2 ps
     - not measured
     - 374.3 ps, 41.4 ps
   * - partition insertion from its pin, SS
     - 274.8 ps, 32.9 ps skew
     - not measured
     - 282.4 ps, 29.6 ps skew
   * - flat setup, worst
     - +9.4 ps
     - -11.3 ps
     - +7.7 ps
   * - flat hold, worst
     - +15.2 ps
     - not measured
     - +15.4 ps

The FF offset stays near -7 ps because the top's tree and the partitions'
trees do not scale alike from SS to FF, and the balance aims at the mean of
the two corners. The copies at the ends of the die, ``u_part0`` and
``u_part7``, come out of the tree builder up to 27 ps after the top's
registers, which a buffer cannot take back, and a buffer on each of the top's
branches delayed the top's registers by 37 to 59 ps, more than the
hierarchy's 595 ps leaves, so the balance leaves those two late. In the
routed hierarchy they sit 10 ps after the top's registers.

Five worst flat paths, release 1.0 (own-checks-4):

::

  setup SS   +9.4  fill_tdata[102] -> u_fill_dist.port_beat[102]$_DFF_P_
  setup SS   +9.7  fill_tdata[76] -> u_fill_dist.port_beat[76]$_DFF_P_
  setup SS  +10.3  rec_tready -> u_rec_merge.u_root.tail_data[114]$_DFFE_PP_
  setup SS  +10.3  rec_tready -> u_rec_merge.u_root.head_data[122]$_DFFE_PP_
  setup SS  +11.1  fill_tdata[66] -> u_fill_dist.port_beat[66]$_DFF_P_
  hold FF   +15.2  u_rec_merge.u_root.head_data[66]$_DFFE_PP_ -> rec_tdata[66]
  hold FF   +16.4  u_part1/u_rec_out.entry[506]$_DFFE_PP_ -> u_part1/u_fill_sink.entry[7][3]$_DFFE_PP_
  hold FF   +16.4  u_part3/u_rec_out.entry[506]$_DFFE_PP_ -> u_part3/u_fill_sink.entry[7][3]$_DFFE_PP_
  hold FF   +16.4  u_part5/u_rec_out.entry[506]$_DFFE_PP_ -> u_part5/u_fill_sink.entry[7][3]$_DFFE_PP_
  hold FF   +16.4  u_part2/u_rec_out.entry[506]$_DFFE_PP_ -> u_part2/u_fill_sink.entry[7][3]$_DFFE_PP_

Five worst flat paths, release 1.1 (own-checks-5):

::

  setup SS   +7.7  fill_tdata[83] -> u_fill_dist.port_beat[83]$_DFF_P_
  setup SS   +8.0  fill_tdata[1] -> u_fill_dist.port_beat[1]$_DFF_P_
  setup SS   +8.1  fill_tdata[56] -> u_fill_dist.port_beat[56]$_DFF_P_
  setup SS   +8.6  fill_tdata[127] -> u_fill_dist.port_beat[127]$_DFF_P_
  setup SS   +9.0  fill_tdata[25] -> u_fill_dist.port_beat[25]$_DFF_P_
  hold FF   +15.4  u_part1/u_fill_sink.write_data[91]$_DFFE_PP_ -> u_part1/g_bank[1].u_bank.g_macro[0].u_sram.u_mem
  hold FF   +15.4  u_part2/u_fill_sink.write_data[91]$_DFFE_PP_ -> u_part2/g_bank[1].u_bank.g_macro[0].u_sram.u_mem
  hold FF   +15.4  u_part3/u_fill_sink.write_data[91]$_DFFE_PP_ -> u_part3/g_bank[1].u_bank.g_macro[0].u_sram.u_mem
  hold FF   +15.4  u_part0/u_fill_sink.write_data[91]$_DFFE_PP_ -> u_part0/g_bank[1].u_bank.g_macro[0].u_sram.u_mem
  hold FF   +15.4  u_part5/u_fill_sink.write_data[91]$_DFFE_PP_ -> u_part5/g_bank[1].u_bank.g_macro[0].u_sram.u_mem

The grid-1 trial's flat paths are given in pvc_part-grid-1 by their worst
only; its layout was not kept.

Trials on the way
-----------------

* Feeding a late partition's driver from one buffer further up the trunk
  pulled that partition in by 15 ps, but the added load delayed every other
  sink below that buffer by up to 17 ps, and was taken out.
* Balancing on the global routes' estimate read the tree 100 ps later than
  routed and left the top 16 ps early again; the balance was moved to the
  ECO stage.
* With the final hold repair keeping the full 25 ps setup margin, the top's
  sign-off read +25.0 ps of setup and +6.7 ps of hold, both on ``rec_tready``
  to the record buffer. It now spends setup slack down to 12 ps, which gives
  +13.0 ps and +13.2 ps.

Not run: the grid-1 trial's layout at FF, and any corner but SS and FF.
