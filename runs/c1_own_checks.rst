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
   * - ``tests/reset_check.py`` (``make reset-check``, in CI)
     - a copy of the RTL whose session flops clear one cycle late and whose
       writes are not qualified by ``session_active``
     - fails in ``sweep`` on port 2 at 11,844 ns (a write with no item in
       progress); the bench alone passes that copy
   * - ``tb/tpr_port_forward_check.sv`` in ``tests/reset_check.py``
     - a copy of the RTL whose controller checks the committed rows again in
       the cycle after each commit starts (record C2)
     - every run fails at its first commit (a read forwarded from the
       commit write in flight); the bench alone fails only ``bitmap``
   * - ``flow/check/scan_shift.py`` (``make scan-shift``)
     - a partition netlist with one ``SCD`` tied to 0; one with five flops
       bypassed; the P6 netlist with its ``scan_out[0]`` tie-net short; a
       missing and a truncated netlist
     - chain 4 broken after ``u_session.u_bitmap.s1_valid`` with 520 flops on
       no chain; five scan flops on no chain; two drivers on ``scan_out[0]``;
       cannot run, exit 1
   * - ``flow/check/reset_sim.py`` (``make reset-sim``, Icarus)
     - a netlist with ``rec_valid`` contended by a tie cell; a missing, a
       truncated and an undriven netlist
     - ``rec_valid`` unknown in 300 of 300 samples, first at 125.1 ns;
       cannot run, exit 1
   * - ``flow/check/flat_timing.tcl`` (``make flat-timing``)
     - a partition netlist without ``tpr_port``; a corner without SPEF; an
       empty parasitics folder; the partition's SPEF read as the top's; a
       report line planted in the annotation report
     - a black box stops the link; missing parasitics; the top read without
       parasitics; 190,483 SPEF warnings and 70,225 drivers without
       parasitics; a line not understood, each exit 1
   * - ``flow/check/clock_tree.tcl`` (``make clock-tree``)
     - ``clk_p3`` defined on an unused port
     - the clock reaches no sink, exit 1
   * - ``flow/handoff/reset_timing.tcl`` and ``reset_table.py``
       (``make reset-timing``)
     - a missing SPEF; the top's SPEF read for the partition; a final folder
       without its fast SPEF; a missing corner; a slack that is not a
       number; a row with one field too many; a section without its closing
       line
     - exit 1 (exit 2 from make at the stamp), naming the file or line
   * - hand-off read-back (``make handoff``)
     - a slow SPEF replaced by the typical one; the partition's LEF asked
       for TopMetal2 supply pins; the partition's GDS read as the top and
       against the top's outline; the top's SDC read on the partition
     - ``*C_UNIT is not 1.12 PF``; no pin on TopMetal2; wrong top cell and
       outline not covered; STA-0130 stops the read, each exit 1
   * - ``flow/check/restart_table.py`` (``make restart-table``)
     - a missing log folder; a RESTART line with a letter in its order; the
       ``restart`` log without its RESTART lines; a run log without its
       BENCH PASS line
     - no bench run logs; cannot parse, with file and line; no RESTART
       line; the run did not finish, each exit 1 and no table written

The scan shift found two faults in the design that the bench and the command
had not (the top's core reset synchronizer on a chain with no test-mode
bypass, and the trunk's buffers and nets sharing names); both are fixed, and
the checks have not yet passed on final netlists of both levels, which need
the top's routed database.
