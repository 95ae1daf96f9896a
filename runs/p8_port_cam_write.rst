P8 and P9: the CAM write cone and the MAC inputs' hold
=====================================================

P8 was the first partition run on the committed scripts of dd90a14, which
put the second north SRAM on the site grid, with a first version of the MAC
input hold below in the working tree. It was stopped at the start of detailed routing, because global
route read clk_port -1.110 ns over 306 endpoints, and every one of them
started at ``u_session.u_bitmap.unit_end``::

    32  u_session.u_cam.g_entry[*].u_gate.u_cell/GATE
    123 u_session.u_bitmap.u_row_valid.valid[*]/D
    101 u_session.u_pointer_valid.valid[*]/D     (24 more from pointer_raw)

The worst path ran through the completion sum (``context_units + unit_end -
unit_start`` compared with the message total) and the offset check into the
CAM write, and from there through the index decode into 64 clock-gate
enables and 512 row-valid clears, about 7.1 ns of logic at the slow corner
against a clock gate that sits 1.1 ns early in the tree. Two RTL changes
followed, both with this report as their reason:

- the CAM write, the context-bank write and the row-valid clears take
  allocation from a term of its own, ``decide && header_code == 0 &&
  cam_free_any && !cam_hit``, which equals ``accept && !cam_hit`` because the
  tag, overlap and offset checks only apply to a hit;
- COMMIT takes completion from a register loaded every cycle. Its terms hold
  from the cycle after the decision, and COMMIT comes two cycles later at the
  earliest. ``tb/tpr_port_commit_check.sv``, bound by ``make reset-check``,
  asserts at every COMMIT that the registered and live values agree: all
  twelve bench runs pass (2,120 commits over the four ports), and a copy that
  loads the register at the decision only fails it in run ``drops``.

The top had shown a second fault. It has no register on a port clock, so
both the flow and sign-off time the partition's rx inputs through the view
from the clock's source, where the partition's whole tree (1.09 ns at the
slow corner, 0.73 ns at the fast one in the view's hold arcs) counts as hold.
Run T5 repaired that with about 450 delay cells in the 18.9 um strip below
the partitions, which the legaliser spread over 300 um, and the global route
overflowed there (capacity 0 for 9,292 of the 9,632 overflow entries). The
partition's MAC inputs now get a -min of -0.8 ns against the mean clock
arrival, so their hold delay is added inside the partition, beside the pins.
P8 tried -1.1 ns: six delay cells a pin, 4.0 ns at the slow corner, broke
those inputs' setup by 0.36 ns. Scan inputs stay at -min 0, because their
long wires at the top already carry the delay.

P9
--

P9 ran the same flow with both RTL changes and the -0.8 ns MAC inputs.

.. list-table::
   :header-rows: 1

   * - Stage
     - P8
     - P9
   * - after repair, clk_port
     - -0.510 ns
     - +0.111 ns
   * - global route, clk_port
     - -1.110 ns (306 endpoints)
     - -0.227 ns (19 endpoints)
   * - global route, hold
     - +0.095 ns
     - +0.045 ns
   * - hold buffers after the tree
     - 1,336
     - 1,134
   * - detailed route, first pass
     - not run
     - 18,272 violations, 0 after its iterations
   * - extracted (nominal RC), before the ECO
     - not run
     - clk_port +0.166 ns, clk_core +0.522 ns, hold -0.035 ns
   * - after the ECO (flow, nominal RC)
     - not run
     - clk_port +0.333 ns, clk_core +0.522 ns, hold +0.067 ns, no antenna
       violation

The ECO stage resized 10 cells and added 17 hold buffers; its incremental
route had 1,105 violations after the first pass and none at the end, and
one antenna round took the 38 nets over the ratio to none.

The full ``signoff run`` on P9 (``build/signoff/tpr_port``, both modes, three
corners, written to ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing, LVS, DRC, antenna, macros, placement, grid, parasitics, corners
     - pass (the NW.b1 marker of P6 is gone with the 3 um fill margin)
   * - bench, coverage, clocks, sdc, constrained, exceptions, crossings, equiv,
       rtl, structure, power, ir
     - pass; 31.0 mW in the workload at the typical corner, static drop
       0.098% on VDD and 0.081% on VSS (limit 1.5%)
   * - slack
     - setup -0.052 ns (func, slow, 2 of 23,418 endpoints, from
       ``u_session.segment_drop`` to the context bank's ``A_DIN[8]``), hold
       +0.026 ns; recovery +1.207 ns (slow) and removal +0.166 ns (fast) over
       1,770 recovery and 1,764 removal checks
   * - electrical
     - two pins at 2.637 ns of slew against 2.507 ns at the slow corner
   * - gatesim
     - 0 of 24: from a random start the per-port counters read random values
       after reset, and the ``restart`` runs also read a status beat before
       the power-up reset, which the bench now ignores (not rerun)
   * - mutants
     - 23 of 30, as in CI

Recovery and removal, the worst check of each kind per corner in ``func``, taken from ``timing/func/CORNER/sta.tsv`` of that run with
``awk -F'\t' '$1 == "slack" && ($3 == "recovery" || $3 == "removal")'``::

    slow_1p08V_125C  recovery  1.207  core_rst_n to u_record_fifo.select1[6]/RESET_B
    slow_1p08V_125C  removal   0.515  core_rst_n to rec_addr[11]/RESET_B
    typ_1p20V_25C    recovery  1.987  core_rst_n to u_record_fifo.select1[6]/RESET_B
    typ_1p20V_25C    removal   0.282  core_rst_n to rec_addr[11]/RESET_B
    fast_1p32V_m40C  recovery  2.431  core_rst_n to u_record_fifo.select1[6]/RESET_B
    fast_1p32V_m40C  removal   0.166  core_rst_n to rec_addr[11]/RESET_B

The scan shift simulation (8 chains, 11,532 flops, 2,584 shift cycles) and
the four-state reset simulation pass on P9's final netlist.
