pvc_top route 3: the strip gated by stretch, routed and repaired
================================================================

The top of pvc_top-cts-3 was routed, repaired once on its extracted layout
and streamed (``make top-final top-gds``). Global routing left no overflow
(8.1% of the tracks used, M4 at 23.0%), and the flow's final report gave
setup +2.0 ps and hold +22.7 ps at SS and FF with its margins. The sign-off
command's timing checks were run alone on the result
(``--only slack,clocks,electrical``) and the flat timing check across the
hierarchy beside them.

The top alone met setup by 11.1 ps, but the flat check missed setup by 2.5 ps
at ``rd_ready[1]`` and 1.6 ps at ``rd_ready[7]``:

::

  u_part0/u_rst_sync.u_sync.stage2/CLK   634.3
  u_part0/output3974/Y                   904.3   partition pin
  hold23181, hold23182, hold23851, hold23637  1004.9
  rd_ready[1] (out)                     1034.7   required 1032.2, slack -2.5

Four hold buffers stood on each read-ready output. They had been added while
the tree was only estimated; on the routed layout the same port held by
96.6 ps at FF with them in place. The partition's Liberty view reads this
reset-to-ready path 65 ps faster than the flat netlist does, which is why the
top alone passed. The ECO stage now takes the 51 hold buffers off the
read-ready outputs and lets hold repair on the extracted layout put back what
is needed, which was nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO change
     - after
   * - top setup, SS (sign-off)
     - +11.1 ps
     - +10.4 ps
   * - top hold, FF (sign-off)
     - +16.1 ps
     - +18.0 ps
   * - flat setup, SS func (own check)
     - -2.5 ps
     - +9.4 ps
   * - flat hold, all corners and modes (own check)
     - +15.3 ps
     - +15.2 ps
   * - clock at the top's registers, SS
     - 587.3 ps, 33.6 ps skew
     - 587.5 ps, 33.7 ps spread

Sign-off's setup, hold, clock, electrical, constraint and exception checks
passed in both modes at SS, TT and FF. The whole runs of both levels follow
in a clean ``make signoff``.
