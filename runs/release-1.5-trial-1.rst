release 1.5 trial 1: the restart clear and the padded tree
==========================================================

A clean ``make signoff SIGNOFF_JOBS=12 THREADS=8`` of a4e9798: the restart
clear in the RTL (slot-restart-1, with the compare stages' in-place clears
that 715b15c later removed), the ECO stage's pads on the extraction without
root sizing, and the two-sided ``check-clock-tree``.

::

  SIGNOFF FAIL pvc_part (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels
  SIGNOFF FAIL pvc_top (not signed off): 28 passed; failed: slack, rebuilt, levels, record; not applicable: frozen, antenna
  FAIL check-flat-timing: worst setup +32.5 ps, worst hold -9.0 ps over 4 of 4 corner and mode sessions
  FAIL check-clock-tree: no verdict

The other nine own checks passed (check-power: idle 6.5%, partial 34.0% of
72.3 mW).

Failures and causes
-------------------

* ``rebuilt`` at both levels: the committed spare maps were release 1.4's,
  and the new netlist moves the spare sets' neighbours. The maps were renewed
  from a candidate build (c905704) and again checked equal on the later
  candidates.
* Top hold, -9.0 ps at FF and TT in both modes:

  ::

    fail hold/func/FF: -0.009012 ns (at least 0), u_rst_sync.u_sync.stage2$_DFF_P_/QN to u_regs.fill_error_count[3]$_SDFFE_PP0P_/SI

  The top's chain leaves the core reset synchronizer on its output net, which
  the place stage holds from repair (pvc_top-flat-1). The launch sits on the
  ungated branch at 346.2 ps and the capture behind the core gate and one
  more gate at 403.3 ps, and the data path is 30 ps, so hold repair had to
  buffer that net and could not. The flow's own final report gave -9.0 ps.
  The scan load now hangs on a buffer and net of its own (353fb56).
  ``record`` and ``levels`` follow from these.
* ``check-clock-tree`` without a verdict: its FF run counted the hierarchy's
  FF mean (382.7 ps) against the SS target and exited before the SS run.
  Fixed in 5b7cf1c; the check then gives, on this trial's sign-off folders:

  ::

    PASS SS hierarchy: 77238 registers, insertion mean 601.7 ps (575.8 to 625.5), +6.7 ps from 595 ps, skew 49.7 ps
    PASS check-clock-tree: partitions 268.8 ps from their pins with 27.2 ps skew (limits 350 and 80), hierarchy 601.7 ps from clk with 49.7 ps skew (limits 595 within 8, and 100)

  and ``make check-clock-tree-bad`` fails the place-stage netlist and both
  moved targets (615 ps: -13.3 ps, 575 ps: +26.7 ps), as it must.

Mutants
-------

The partition's draw left seven survivors. Five are release 1.4's (lane
gate enable, fill-error pulse in the busy term, never VERIFYING, bank 2's
write request, the fill queue place), renumbered by the new RTL. Two are new:
21, the second compare stage's held tag inverted in its hold path, which no
record can read and which 715b15c removed with the clear itself; and 109,
the buffer entries' restart clear stuck off in lane 0, which the stale-read
tests of bench-restart-1 catch (the removed clear fails hazards).

Candidates after the trial
--------------------------

Each was laid out from the previous build's database where its inputs
allowed, and judged by ``signoff run signoff/pvc_top.toml --only slack`` (with
``electrical,clocks`` from the second one) in its own folder:

.. list-table::
   :header-rows: 1

   * - candidate
     - change
     - hierarchy (flow, final)
     - sign-off setup, hold
   * - 1ea016f
     - clear on the compare stages' loads only, pad and root sized together
     - 595.1 ps
     - +12.4 ps, +8.4 ps
   * - 353fb56 (trial 2)
     - the synchronizer's scan load on its own buffer
     - 596.7 ps
     - hold -1.8 ps at FF, rec_tready to u_rec_merge.u_root.head_data[59]
   * - 353fb56 with a last hold round at 5 ps
     - as above
     - 596.8 ps
     - hold -2.5 ps at FF, -2.8 ps at TT, same endpoint
   * - 95b98c6
     - one more hold round on the extraction where hold misses
     - 596.8 ps
     - +24.6 ps, +17.8 ps; electrical and clocks pass

Trial 2's endpoint had 51.4 ps of setup at SS, but hold repair with a 20 ps
margin and a 30 ps setup margin passes over an endpoint that cannot reach the
margin (RSZ-0064), and a round at 5 ps met it only on the repair's estimated
wires: the routed extraction gave -6.1 ps in the flow again. The ECO stage now
repairs hold once more on the extraction when it misses (-6.6 ps, 59 hold
buffers, flow hold +13.5 ps).
