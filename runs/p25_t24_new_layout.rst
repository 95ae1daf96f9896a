P25 and T24: the layout with RTL 4 and the top's scan port buffers
===================================================================

P25 and T24 lay out both levels again for RTL 4 (record
:doc:`rtl4_timeout_scanner`) and for the top's chain port buffers in the
scan stage (d1f6513). They started as one ``make signoff`` at b066db8 in
the main checkout, on the build folder of P24 and T23, so the
partition ran from synthesis (its RTL changed) and the top from synthesis
(its design files name the partition's RTL), at the Makefile's pinned
thread counts (partition 9 threads on cores 0 to 8, top 6 threads on
cores 9 to 14).

P25
---

.. list-table::
   :header-rows: 1

   * - Stage (flow, slow corner)
     - P24
     - P25
   * - floorplan utilization
     - 55.0%
     - 54.9% (914,703 over 1,666,710 um2)
   * - global route (estimates)
     - clk_port -0.312 ns (76 endpoints)
     - clk_port -0.455 ns (133 endpoints), clk_core +0.219 ns, no overflow
   * - extracted, before the first ECO round
     - clk_port -0.048 ns, clk_core -0.136 ns, hold -0.075 ns
     - clk_port -0.445 ns (61), clk_core -0.152 ns (1), hold +0.014 ns
   * - first round
     -
     - 1 delay cell replaced, 2 + 1 electrical buffers, 12 hold buffers;
       37 cells placed again, 91 nets routed again
   * - extracted, before the second round
     - clk_port +0.044 ns, clk_core +0.156 ns, hold -0.002 ns
     - clk_port +0.083 ns, clk_core +0.322 ns, hold +0.051 ns
   * - second round
     -
     - 34 strict diodes; 67 cells placed again, 100 nets routed again
   * - finish
     - clk_port +0.086 ns, clk_core +0.160 ns
     - clk_port +0.100 ns, clk_core +0.323 ns

Every detailed routing pass ended with no violation.

The first sign-off failed one check
-----------------------------------

::

    FAIL  electrical   17 of 19 items passed, 907 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_session.u_context_bank.u_macro/A_DOUT[46] 64.87 fF (at most 64)

The net runs 312 um from the context bank's output to one gate. The SDC
holds the SRAM outputs to 64 fF, and the flow's own reading of the same
wires agrees with sign-off (``report_net``: 64.8 to 64.9 fF), but
``report_check_types -max_capacitance -violators`` lists nothing with that
limit on instance pins, so no ECO round could see it. In P24 the longest
such net stayed under 64 fF. The new ``electrical`` stage (eeed391 to
0cf6c0f) extracts the second round's database, measures each
SRAM output net at the slow corner and buffers those over 60 fF beside
their pin, then routes incrementally; finish reads its database::

    electrical: u_session.context_rdata[50] at 60.62 fF
    electrical: u_session.context_rdata[46] at 64.87 fF
    electrical: u_session.context_rdata[45] at 60.64 fF
    electrical: 3 SRAM outputs buffered

Its detailed routing ended with no violation and no antenna violation.
The first sign-off run was stopped during ``mutants`` once ``electrical``
had failed; its other finished checks had passed.

P25's sign-off
--------------

::

    PASS  electrical   19 of 19 items passed, 211 s
    PASS  slack        36 of 36 items passed, 216 s
    PASS  mutants      2 of 2 items passed, 1328 s
    PASS  drc          3 of 3 items passed, 2217 s
    SIGNOFF PASS tpr_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - P24 (a6aa48d)
     - P25
   * - setup, func, slow
     - +0.086 ns
     - +0.100 ns (``u_walker.in_sof`` to ``lookup_tag[10]``)
   * - hold, func, fast
     - +0.038 ns
     - +0.051 ns (``u_record_fifo.g_row[28].stored[13]`` to
       ``record_staged[63]/SCD``)
   * - recovery (slow), removal (fast)
     - +1.243 ns, +0.165 ns
     - +0.848 ns, +0.327 ns
   * - IR drop
     - 0.089% VDD, 0.082% VSS
     - 0.108% VDD, 0.089% VSS
   * - DRC (extra rules included), LVS
     - clean, 12 of 12
     - clean, 12 of 12
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - 98.7%, 98.1%
     - 98.6%, 97.9%
   * - power, sustained workload
     - 33.2 mW
     - 33.0 mW
   * - cell area
     - 1,215,620 um2
     - 1,207,010 um2

T24
---

The top's stages up to detailed routing ran on P25's clock-tree views
beside the partition. Global routing ended with no overflow, and detailed
routing with no violation after 47 minutes. The scan stage put a buffer
beside each of the 14 ports of the top's own chains (largest move in
legalization 7.6 um).

The first ECO round, on P25's hand-off views before the electrical stage,
began at clk_core -0.893 ns (112 endpoints) and hold -0.169 ns, and
stopped after 75 minutes in its antenna loop::

    [INFO GRT-0015] Inserted 113 diodes.
    [ERROR DRT-0352] Input route guides are congested.

``repair_antennas`` sets the global router's congestion flag from its own
``-allow_congestion`` flag, so its reroute marked the guides in full
gcells as congested although the round's incremental route had allowed
congestion, and the detailed router refuses such guides. The flag is now
given in the ECO rounds and in the partition's electrical stage.

Stopping the first sign-off also ended the shell of ``make signoff``, so
the rest ran as separate commands: the partition's sign-off, and the top's
stages from the first ECO round, with the partition's views and GDS held
as they were (``make -o``), since the change to ``eco.tcl`` made the
partition's ECO stamps stale.

The partition's stages from its first ECO round were then run again at
1cc6356 (``make port-views port-gds port-picture``). Every routing pass
printed the same violation counts and wire lengths as in P25, and the
final DEF, netlist, GDS and the four views are byte for byte P25's; the
SPEF differs only in its date line. P25's sign-off therefore stands for
the partition of the present scripts.

The own checks at the partition's level pass on P25: ``make
scan-shift-port`` (8 chains, 11,677 of 11,677 scan flops, 2,584 shift
cycles) and ``make reset-sim-port``.

T24's ECO rounds
----------------

.. list-table::
   :header-rows: 1

   * - Top, flow's extraction
     - clk_core setup
     - hold
     - round's edits
   * - routed
     - -0.893 ns (112 endpoints)
     - -0.170 ns
     -
   * - after the first round
     - +0.007 ns
     - -0.145 ns
     - 36 MAC input delay cells replaced, 122 + 7 electrical buffers, 356
       hold buffers; 864 cells placed again, 1,866 nets routed again; 112
       diodes, then 1; no router violation
   * - after the second round
     - +0.154 ns
     - +0.072 ns
     - 40 strict diodes, 2 + 1 electrical buffers, 17 hold buffers; 119
       cells placed again, 198 nets routed again; no router violation

The first round's repair ended at +0.133 ns and +0.080 ns on its own
estimates. The third round added 5 hold buffers (8 cells placed again, 15
nets routed again, no router violation), and the finish read clk_core
+0.153 ns on the flow's extraction. The top's sign-off and own checks on
T24 have not run.
