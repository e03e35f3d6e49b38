pvc_part sign-off 2: the frozen partition signed off
====================================================

The partition built from the frozen RTL (reset synchronizer without a test
bypass, APB start after reset, no state assertions) and the strengthened
testbench was judged whole with ``signoff run signoff/pvc_part.toml --record``
(19 minutes). Every check passed and the verdict is SIGNOFF PASS. The figures
were written to ``runs/signoff.csv``. The verdict lines are in
``pvc_part-signoff-2.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off 1
     - sign-off 2
     - limit
   * - setup slack, SS (ps)
     - +42.9
     - +44.7
     - 0
   * - hold slack, worst corner (ps)
     - +5.6 (FF)
     - +16.4 (FF)
     - 0
   * - mean clock arrival at SS (ps)
     - 279
     - 293
     - 350
   * - clock skew (ps)
     - 40.2
     - 32.8
     - 80
   * - clock slew at TT (ps)
     - 41.8
     - 36.3
     - 60
   * - static drop (% of supply)
     - 0.23
     - 0.21
     - 0.5
   * - power at SS (mW)
     - 24.1
     - 23.7
     -
   * - cells at synthesis
     - 24,914
     - 23,480
     - 78,000
   * - mutants caught, general and control (%)
     - not run
     - 96.7, 75
     - 85, 70
   * - lines and branches covered (%)
     - not run
     - 100, 99.5
     - 90, 90

The failures of sign-off 1 were closed at their causes. The resets run hung on
an APB access in the first ``pclk`` cycle after ``presetn``, which the APB
slave now starts from its access phase. Gate simulation stopped on state
assertions that fired from a random start before any reset had acted; they
were removed, and the testbench checks the same rules at the ports. The
crossing check found ``rst_n`` reaching the reset tree through the consensus
term of the synthesized bypass multiplexer; the synchronizer has no bypass now,
since its two stages are scan flops that the chains control in capture.

SRAM timing and power rest on the typical-only view and are estimates. The
partition's timing inside the hierarchy is judged by the project's flat timing
check, not here.
