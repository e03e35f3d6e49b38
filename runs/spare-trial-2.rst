spare trial 2: spares joined and a design pin moved
===================================================

``make spare-trial`` with the edits in ``tests/cases/spare_trial/edits.tcl``,
on a scratch copy of the routed partition laid out from the RTL with the
saturated-count rule (a build of commit 4848069, whose layout inputs are
those of 15e34ab). Besides joining set 0's first NAND2 and first flop as in spare
trial 1, the edits put set 0's two inverters in series on the ``QN`` net of
the register nearest to that flop, and move one design load of that net onto
their output with ``design_pin_connect``. The load keeps its value and gains
only the two inverters' delay, so the function is unchanged.

::

  spare eco: spare_0_inv_0/A onto _00088_
  spare eco: spare_0_inv_0/Y onto spare_trial_inverted
  spare eco: spare_0_inv_1/A onto spare_trial_inverted
  spare eco: spare_0_inv_1/Y onto spare_trial_kept
  spare eco: design pin _29600_/C from _00088_ onto spare_trial_kept
  spare eco: 7 nets to route again
  spare eco: every cell where it stood
  spare eco: net _00088_ 8.1 um, setup SS 129.1 FF 461.8 ps, hold SS 81.7 FF 29.4 ps
  spare eco: net spare_trial_kept 3.2 um, setup SS 189.4 FF 500.6 ps, hold SS 332.5 FF 150.9 ps

Sign-off's frozen check against the routed partition:

::

  PASS  frozen       1 of 1 items passed, 81 s
  base_layers: 0 changes
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 7

The seven nets are the register's output net, the clock leaf net, the three
new nets and the two tie nets that lost a pin. The stage took under two
minutes with two threads, the frozen check included.
