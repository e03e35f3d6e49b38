views 1: timing views against the flat netlists
================================================

``check-views`` now times each level's Liberty view at SS and FF in a harness,
and the same level's netlists flat with their extraction, under the same
neutral constraints (both clocks ideal at the ports, the 5% derates, the
level's case analysis and port exceptions, every input at 0 ps from its clock)
at two points of input slew and output load (10 ps and 2 fF, 80 ps and 20 fF).
It compares the arrival at every output, max and min, and the setup and hold
slack at every input. A view that is more than 5 ps optimistic on any of them,
or that lacks an arc which the flat netlists have, fails the check. The run
was made on the layouts of commit 75f0e28, whose partition and top GDS equal
those of the clean run of pvc_part-signoff-4 and pvc_top-signoff-3.

::

  PASS lib_timing pvc_part SS: 2126 figures compared, most optimistic +0.5 ps (scan_in[3] setup at 80/20)
  PASS lib_timing pvc_part FF: 2126 figures compared, most optimistic +0.5 ps (scan_in[3] setup at 80/20)
  PASS lib_timing pvc_top SS: 5148 figures compared, most optimistic +4.5 ps (rst_n setup at 80/20)
  PASS lib_timing pvc_top FF: 5148 figures compared, most optimistic +4.6 ps (rst_n setup at 80/20)

``make check-views-timing-bad`` copies the partition's SS view with the delay
tables of ``rd_ready[1]`` 20 ps faster, and the check fails on it:

::

  FAIL lib_timing pvc_part SS: 2126 figures compared, most optimistic +20.9 ps (rd_ready[1] max_rise at 10/2), 4 problems

The reset-to-ready path
-----------------------

pvc_top-route-3 gave the partition's view of the reset-to-``rd_ready`` path as
65 ps faster than the flat netlist. That figure is not confirmed on this
layout. In the harness the view gives ``rd_ready[1]`` within 0.5 ps of the
flat partition at both points, and in the top the path from ``clk`` reads
914.6 ps at ``u_part0/rd_ready[1]`` through the view and 904.4 ps flat, so the
view is 10.2 ps slower there. The view is written one corner a session from
constraints without input drivers. Its delay arcs carry no derate, and the top
applies its own 5% to them, as the flat netlist has it on each cell; its setup
and hold arcs carry the derates, since timing checks are not derated again.
The agreement in the harness, where both sides see the same derates, shows
both. None of the causes named for the 65 ps
(the clock latency to the reset synchronizer, the output's load or slew table,
the derates, a missing arc) shows a difference of more than 0.5 ps, so the
view writing was left unchanged.

In the top's context
--------------------

The check also times the top with the partition's views and flat, under the
top's own constraints, and lists the difference at every partition pin without
a verdict. There the views are up to 7.1 ps optimistic at SS and 11.8 ps at
FF, on the setup of the read-return inputs (``rd_data``). Output arrivals read
up to 7.5 ps later than flat at their latest, which is pessimistic, and up to
5.8 ps later at their earliest, which is optimistic for hold:

::

  NOTE lib_timing pvc_part SS in pvc_top: 8344 figures compared, most optimistic +7.1 ps (u_part5/rd_data[13] setup at top), 648 beyond 5 ps and 104 with a path on one side only (not judged)
  NOTE lib_timing pvc_part FF in pvc_top: 8344 figures compared, most optimistic +11.8 ps (u_part5/rd_data[18] setup at top), 640 beyond 5 ps and 104 with a path on one side only (not judged)

The partition's clock pin is joined to its root buffer by 86 um of wire
(1.9 kOhm, 8.8 fF), which a view can give only as a lumped 14.1 fF pin
capacitance. The top's clock driver is slower into that lump than into the
shielded wire, and at ``u_part0/clk`` the early clock arrives 4.0 ps later with
the view than flat at SS. The rest comes from the slews at the pins, which the
view's tables take at the pin and the flat netlist carries through the wire.
The pins with a path on one side only are ``rst_n``, whose hold the
partition's constraints take out, and ``rec_data[2:0]``, which the top leaves
open.

Moving the root buffer under the clock pin was tried: the partition's latency
fell from 353.5 to 330.6 ps, but the top's setup optimism at SS grew to
10.5 ps on the rebuilt top, so the change was taken back. The hierarchy's
flat timing check times every path with the partition netlists and their
extraction, and passed at +9.4 ps setup and +15.2 ps hold (own-checks-3), so
these differences are covered there and are listed in the release notes.
