C1: own checks seen to fail
===========================

Each check that the project writes was run once on a bad input before it was
trusted. What was planted and what the check said:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``flow/check/targets.tcl`` (``make port-check``)
     - a copy of the placed partition with the context bank turned MX
     - exit 1: wrong orientation, stack position, pin channel, cells on the SRAM
   * - ``flow/check/ci_flow.tcl`` (``make ci-flow``)
     - an early database before ``global_connect`` ran after placement
     - exit 1: 11,612 unconnected supply pins
   * - constraint reading in every OpenROAD stage
     - an SDC pattern that matches nothing
     - STA-0349 stops the stage
   * - ``proto/Makefile`` (``make model``)
     - eight wrong variants of the two models, and a 5 s time limit
     - each variant stops on its invariant or liveness error; the time limit
       fails the run
   * - testbench comparisons
     - a changed data byte, a changed status, a wrong counter value, an extra
       expected message, a corrupted restart probe, the watchdog, a missing
       case folder, and one leaked block in ``late_alloc``
     - BENCH FAIL in each
   * - ``model/tpr_model.py`` CRC self-test
     - a changed polynomial
     - exits with an error instead of the check value 0x1697D06A
