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
+0.153 ns on the flow's extraction.

T24's first sign-off
--------------------

The top's sign-off ran at eff55b2 on a fresh checkout of that commit, with
``--record``, 11 jobs on cores 0 to 10, in 1 h 31 min (DRC 5,440 s). The
build folder's stamps matched the tree by content, so ``make top`` had
nothing to do once the checkout's files were dated before the build and
the strict antenna deck's marks on the routed GDS, made from the same DEF
and partition GDS, were marked current by hand. Every check passed but
one::

    PASS  slack        36 of 36 items passed, 325 s
    PASS  electrical   19 of 19 items passed, 309 s
    OPEN  mutants      1 of 2 items passed, 1609 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  drc          3 of 3 items passed, 5440 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN tpr_top (not signed off): 29 passed; open: mutants

With the partition's own report beside it, ``levels`` accepted it, and both
of T23's odd readings are gone: DRC's back-end part found no marker, so
the 10,240 ``metal1_pin_Offgrid`` marks came from checking the kit's SRAM
layouts inside partitions that were not taken as signed off, and the
power is 187.35 mW with each partition counted at 33.01 mW, against
T23's 55.2 mW with the partitions at zero.

Mutant 3 and the counters run
-----------------------------

Survivor 3 holds bit 16 of the counters' event base at 0, where a counter's
stored value is read before it is incremented. No run counted one counter
past 65,535, so the upper half of every counter had never carried. The new
case ``counters`` (8265b6e) sends 65,600 one-word frames on port 0, 15 port
cycles apart, which the interface counts exactly in counter 12, while
the other ports sleep with their clocks stopped, and then reads every
counter. A stream entry that plays a group of entries again keeps the
case file at a few lines. The run simulates 7.9 ms and takes about six
minutes (21.5 us a second), so it stands in the top's configuration as an
extra bench, which coverage and mutants run and the gate-level runs do
not. At a release, which counts only the design's own bench, the draw
stays at 25 of 30.

``signoff run --only lock,design,bench,coverage,mutants -j 8`` on the tree
of 8265b6e::

    FAIL  mutants      2 of 3 items passed, 2526 s
            fail pending/all: nothing fails under the pending row tpr_top:mutants:all: remove the row

Mutant 3 failed the new run (``register 020c reads 00000040, expected
00010040``), which made 26 of 30 over all modules and 19 of 20 in control
logic, so the pending row was removed. Survivors 5 and 15 (flops without
reset whose inputs the reset clears while the clock runs), 13 (a header
code bit that nothing reads any more) and 17 (one counter's gate clock
inverted, seen only by a read in the edge of that counter's write) remain.
The mutants check took 42 minutes against 27 before.

Since the partition's bench shares the stream player, its sign-off ran
again at 8265b6e (15 jobs, 32 minutes): SIGNOFF PASS tpr_port with the same
figures as P25's first pass (setup +0.100 ns, hold +0.051 ns, 33.01 mW).

T24's sign-off
--------------

The top's sign-off ran again at d8d67db, with ``--record``, 11 jobs on cores
0 to 10, once the partition's report of 8265b6e lay in its folder, in
1 h 24 min::

    PASS  gatesim      24 of 24 items passed, 687 s
    PASS  mutants      2 of 2 items passed, 2655 s
    PASS  drc          3 of 3 items passed, 5033 s
    SIGNOFF PASS tpr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The gate-level check keeps its 24 items, so it does not run the extra
bench. Every figure of the first sign-off came back (the layout is the
same): setup +0.153 ns at the slow corner, hold +0.079 ns at the fast
corner, recovery +3.340 ns, removal +0.381 ns, IR drop 0.090% VDD and
0.094% VSS, 187.35 mW.

Own checks and hand-off
-----------------------

Each ran as a command of its own on T24 with P25, at eff55b2 (the flat
checks on the parasitics of T24's first sign-off and P25's, which the
later runs extracted again from the same databases):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift-top``
     - pass: 39 chains, 58,764 of 58,764 scan flops, 2,584 shift cycles
   * - ``make reset-sim-top``
     - pass: 55 controls known at 300 core edges after the reset
   * - ``make strict-antenna`` (40 minutes on 4 cores)
     - pass: 0 gates over 220, 7 over 200, largest 203.4
       (``runs/reports/strict_antenna_t24_final.txt``)
   * - ``make flat-timing``
     - pass in both modes at both corners: setup +0.100 ns (func, slow, at
       each partition's ``lookup_tag[10]``), clk_core +0.153 ns; hold
       +0.051 ns (fast, ``record_staged[63]/SCD`` in each partition)
       (``runs/reports/flat_timing_t24_func_slow.txt``)
   * - ``make clock-tree``
     - pass: clk_core 0.480 ns of skew, 2.872 to 3.352 ns over 13,136 sinks;
       each port clock 0.518 ns, 1.997 to 2.516 ns
       (``runs/reports/clock_tree_t24.txt``)
   * - ``make handoff``
     - 24 files written and read back, with a manifest
   * - ``make reset-timing``
     - every reset net met at both corners
       (``runs/reports/recovery_removal_t24.txt``)

The partition's ``make scan-shift-port`` and ``make reset-sim-port`` passed
on P25 before (see above).
