bench race 1: the APB master a cycle early
==========================================

The testbench's APB master set ``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_paddr`` and ``apb_pwdata`` with nonblocking assignments
in its initial block right after ``@(posedge pclk)``. Verilator 5.046 lets a
register of the design take such an assignment at the same edge that resumed
the process, where an IEEE simulator, like the hardware, gives it the old
value. A ten-line example (a register on the clock, driven from an initial
block after the edge) shows 1 after the first edge on Verilator and 0 on
Icarus Verilog. The bridge in ``pvc_apb`` therefore saw every access one
``pclk`` cycle earlier than a master could drive it, and each back-to-back
access found the previous acknowledge still high and waited a cycle in
WAIT_ACK_LOW.

The master now takes ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` at
the edge and changes its outputs 1 ns after it (commit cf712bc). The same
example with the output 1 ns after the edge, and a read of the register at
the next edge, gives the same values on both simulators. The ``clk`` side is
driven from an always block on ``clk``, which both simulators order alike
(the same example with an always block gives the old value on both). The
resets change at a falling ``clk`` edge or at least 0.4 ns after a ``pclk``
edge, so none of these drivers needed a change. The scan and reset benches
of the own checks drive at falling edges.

A monitor wrapped around the bench, outside the repository, compared the
bridge's psel register after each ``pclk`` edge with ``apb_psel`` half a
cycle before that edge, and counted the cycles in WAIT_ACK_LOW. It also
compared the top's fill port register and lane 0's input data register of
partition 0 with their ports half a ``clk`` cycle before each edge, and
counted the changes of ``rst_n`` and ``presetn`` in the time step of a
rising edge of their own clock.

.. list-table::
   :header-rows: 1

   * - run
     - psel differences, before
     - WAIT_ACK_LOW cycles, before
     - after (both)
   * - ``idle``
     - 6
     - 0
     - 0
   * - ``random``, ``gated``, ``actstall``
     - 36, 4, 34
     - 28 each
     - 0
   * - ``hazards``
     - 104
     - 28
     - 0
   * - ``resets``
     - 392
     - 90
     - 0
   * - ``apb``
     - 280
     - 342
     - 0
   * - ``vectors``, ``backlog``
     - 20, 4
     - 0, 14
     - 0
   * - ``workload``, ``partial``, ``latency``
     - 0
     - 0
     - 0

The ``clk``-side comparison found no difference and the reset count was 0
in every run.

Sign-off bench, coverage and mutants at both levels on the fixed bench
(``signoff run ... --only bench,coverage,mutants -j 3``):

::

  pvc_top   PASS  bench        16 of 16 items passed, 102 s
  pvc_top   PASS  coverage     3 of 3 items passed, 107 s
  pvc_top   PASS  mutants      2 of 2 items passed, 760 s
  pvc_top   SIGNOFF PARTIAL pvc_top (not signed off): 3 passed
  pvc_part  PASS  coverage     3 of 3 items passed, 74 s
  pvc_part  PASS  bench        15 of 15 items passed, 74 s
  pvc_part  PASS  mutants      2 of 2 items passed, 301 s
  pvc_part  SIGNOFF PARTIAL pvc_part (not signed off): 3 passed

The figures before the fix come from the same checks on the bench of
f38a66e, whose RTL is the same.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top lines
     - 99.7% (760 of 762)
     - 98.4% (750 of 762)
   * - top branches
     - 99.2% (365 of 368)
     - 98.1% (361 of 368)
   * - partition lines, branches
     - 100%, 99.5% (213 of 214)
     - 100%, 99.5% (213 of 214)
   * - top mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - partition mutants caught, all and control
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20
   * - survivors
     - top 11, 26, 98; partition 9, 94, 99, 100, 110, 111
     - the same
   * - bench simulation time, top and partition
     - 3.4 s, 5.1 s
     - 3.4 s, 3.4 s
   * - ``idle`` window
     - 433 to 3,844 ns
     - 473 to 3,884 ns

Every mutant has the verdict that it had before. The top loses lines
122-123, 131-138 and 157-158 of ``pvc_apb`` and the branches at lines 122,
131, 132, 136 (both arms) and 157, all of WAIT_ACK_LOW and the case default,
which no access reaches at the specified clocks. The partition's one
unreached branch is ``pvc_verdict`` line 54, as before. The ``idle`` window
moves because each of its APB accesses now ends a cycle later, and
``signoff run ... --only bench --record`` renewed those figures in
``runs/signoff.csv`` at both levels.

``faults`` passes at both levels on the fixed bench (3 of 3 at the top, 8 of
8 in the partition), as do ``make check-gate-windows`` and ``make
check-fill-depth`` (highest queues 15 and 1). The whole bench was not run on
an IEEE simulator, and gate-level simulation was not run.
