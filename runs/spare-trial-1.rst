spare trial 1: a metal-only ECO on the partition's spares
=========================================================

The first use of the spare cells, on a scratch copy of the routed partition of
release 1.2 (``build/pvc_part/final.odb``, whose DEF is byte-equal to that of
the release build), so that the next fix starts from a tested path. ``make spare-trial`` ran ``flow/common/spare_eco.tcl`` with
the edits in ``tests/cases/spare_trial/edits.tcl``. Set 0's first NAND2 takes
both inputs from the ``QN`` net of the design register nearest to set 0's
first flop, and drives that flop's ``D`` through a new net. The flop's clock
pin leaves its tie net for the register's clock leaf net. The flop's ``QN``
stays open, so the design's function is unchanged.

::

  spare eco: spare_0_nand2_0/A onto _02225_
  spare eco: spare_0_nand2_0/B onto _02225_
  spare eco: spare_0_nand2_0/Y onto spare_trial_data
  spare eco: spare_0_flop_0/D onto spare_trial_data
  spare eco: spare_0_flop_0/CLK onto clknet_leaf_1__10413_
  spare eco: 5 nets to route again
  spare eco: every cell where it stood

The five nets are the two design nets, the new net and the two tie nets that
lost a pin. Their wires were destroyed inside an incremental global route and
laid again by the detailed router in under a second, with no DRC or antenna
violation.

The result was compared with the routed partition by sign-off's frozen check,
from a scratch configuration that the target writes
(``build/spare_trial/frozen.toml``: the partition's configuration with the
ECO's DEF as the layout and a ``[frozen]`` table with ``start`` at the routed
DEF and ``keep = ["base_layers"]``).

::

  PASS  frozen       1 of 1 items passed, 92 s
  SIGNOFF PARTIAL pvc_part-spare-trial (not signed off): 1 passed; not run: ...

  base_layers: 0 changes
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 5

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction, SS and FF)
     - routed partition
     - after the trial
   * - setup WNS
     - +11.4 ps
     - +11.4 ps
   * - hold WNS
     - +12.3 ps
     - +12.3 ps
   * - router DRC, antenna violations
     - 0, 0
     - 0, 0
   * - nets rerouted
     -
     - 5

No neighbour's wire was moved, since sign-off counts five rerouted nets. Not
checked: the other sign-off checks on the trial layout (no DRC deck, LVS,
equivalence or timing run beyond the flow's own report), and whether the metal
layers themselves are unchanged outside the five nets (the ``[frozen]`` table
kept ``base_layers`` alone). The trial layout is no part of any release. The same trial on the partition
of the spares build, before the clock tree of pvc_part-clock-2, gave the same
result: five nets routed again, ``base_layers`` unchanged, and +29.6 ps of
setup and +13.8 ps of hold before and after.
