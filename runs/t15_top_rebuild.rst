T15: the top on abstracts that obstruct the whole partition
===========================================================

T15 rebuilt the top from its floorplan on P13's views as the views script of
18c74e2 writes them: every obstruction of the partition's abstract covers
its whole outline, so the clock-tree stage's abstract and the hand-off
abstract are one file (both ``2518889…``). This is the fix for T14's
``macros`` miss. The partition's database is P13's and was not rebuilt;
only its views were written again. The top ran on 10 threads to detailed
routing (``TOP_THREADS=10 TOP_CPUS=0-9``) and on 12 through the ECO rounds.

Floorplan to routing
--------------------

The floorplan, placement, clock-tree and repair logs and reports are
T14's, line for line, so those stages do not depend on the obstructions or
on the thread count. Global routing does: the partitions' outlines lose
16,600 routing resources (0.6%), and the router takes other paths.

.. list-table::
   :header-rows: 1

   * - Stage (flow, slow corner)
     - T14
     - T15
   * - repair (estimates)
     - clk_core -0.555 ns (150 endpoints); 1,335 hold buffers
     - the same
   * - global route (estimates)
     - clk_core -0.829 ns (203 endpoints), hold +0.085 ns, overflow 0
     - clk_core -0.827 ns (322 endpoints), hold -0.423 ns, overflow 0
   * - detailed route
     - 41 min on 6 threads, 0 violations (29,686 after the first pass)
     - 41 min on 10 threads, 0 violations (29,507 after the first pass)
   * - extracted, before the first ECO round
     - clk_core -0.676 ns (212 endpoints), hold -0.077 ns, 183 slew lines
     - clk_core -0.736 ns (214 endpoints), hold -0.060 ns, 184 slew lines

The hold miss at global route is bank 7's address (``A_ADDR[6]``), whose
clock pin the estimate saw at 0.88 ns of slew behind ``bank_clock_2``
(0.35 pF), so the bank's hold time read 1.47 ns. On the extracted wires the
worst hold is -0.060 ns, and the first ECO round buffers bank clocks over
their slew limit.

ECO rounds, first attempt
-------------------------

The first round (35 minutes) replaced 13 hold delay cells on
setup-critical paths, added 74 electrical buffers at far loads and 258
hold buffers, sized up 141 cells and placed 62 diodes in its antenna
rounds. After it the extracted wires read clk_core +0.071 ns, hold
+0.077 ns, with 27 slew lines at bank write data. The strict antenna
deck read the routed GDS beside it in 41 minutes on 4 cores: 88 gates
marked, 59 over 220, largest 571.7, on 43 pins. The second round placed
an ``sg13g2_antennanp`` at each of the 43 pins and cleared every slew
line, but left one clk_core endpoint at -0.068 ns: a 32-bit counter's
carry chain, ``u_counters.flushed_add[2]`` to ``flushed_base[31]``, of
1x gates at 0.4 to 0.6 ns of slew (``_091478_``, a ``sg13g2_nand3_1`` at
0.62 ns, drives 42 fF). No strict diode lies on it.

The third round stopped::

    [INFO RSZ-0043] Swapped pins on 7 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0033] No hold violations found.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      '_126901_/Y' and net '_044206_' at grid (3682800, 1155600): found
      route to 1 pins, expected 2

Between the two ``repair_design`` calls of the round, ``repair_timing``
made only the seven pin swaps: it resized nothing on the chain, and its
estimate stayed at -0.023 ns. A swap moves a load to another pin of its
cell, and the incremental global route of the net is not updated, so the
electrical repair after it finds a route that misses a pin.

``make signoff`` then went on to the top's sign-off with the last build's
final files, which were T14's. It was stopped before that began, and the
recipe now stops on a failed top stage.

Fixes
-----

Both go into the top's own ECO edits (``flow/top/eco_clock.tcl``), which
every round sources before its repair, so the partition's ECO rounds are
unchanged:

- each cell on a path within the ECO's setup margin (0.15 ns) whose output
  slew exceeds 0.3 ns is sized up one drive step (``flow/top/drivers.tcl``).
  On the second round's database this sized six cells and read +0.024 ns
  on the extracted wires before any routing;
- ``repair_timing`` runs with ``-skip_pin_swap``.

The three rounds are redone from the routed database, since their scripts
changed.

ECO rounds, second attempt
--------------------------

``make signoff`` at e7f73ca, on 12 threads, from the routed database. The
strict antenna pins were not redone, since they read only the routed GDS.

.. list-table::
   :header-rows: 1

   * - Round
     - Before repair (extracted)
     - Repair
     - Routing
   * - first
     - clk_core -0.736 ns, hold -0.060 ns, 184 slew lines
     - 130 slow drivers sized, 11 delay cells replaced, 73 electrical
       buffers, 79 cells sized up, 258 hold buffers; its own estimate
       -0.085 ns, hold +0.080 ns
     - 675 cells placed again, 1,468 nets routed again; antenna rounds 35
       nets (64 diodes), 3 nets (14 diodes), 0; 41 minutes
   * - second
     - clk_core -0.199 ns (4 endpoints), hold +0.074 ns, 13 slew lines
     - 43 strict diodes, 14 slow drivers sized, 1 delay cell replaced, 2
       electrical buffers, 9 cells sized up, 5 hold buffers; estimate
       +0.029 ns
     - 116 cells placed again, 196 nets routed again; antenna round 1 net
       (2 diodes), then 0; 27 minutes
   * - third
     - clk_core -0.062 ns (2 endpoints), hold +0.080 ns; one fanout line
       (``fanout42885``, 10 against 8)
     - 1 slow driver sized, 2 delay cells replaced (``hold42508``, 0.60 ns,
       lay on the worst path), 7 cells sized up, 1 hold buffer; estimate
       +0.031 ns
     - 16 cells placed again, 37 nets routed again; no antenna; 15 minutes

The worst path before the third round ran from ``u_checker.id_field[12]``
to ``stage2_max_delta[3]`` through ``_164869_``, a ``sg13g2_nand4_1`` that
drove 67 fF at 1.22 ns of slew. The kit has no stronger NAND4, so the
sizing step cannot take it; the third round's repair and the delay cell it
took off the path closed it. The finish report reads clk_core +0.145 ns and
hold +0.229 ns at the slow corner, with no slew, capacitance or fanout
line. The three rounds took 1 h 30 min, against 2 h 20 min in T14.

Sign-off and own checks
-----------------------

``make signoff`` ran the partition's sign-off (SIGNOFF PASS tpr_port, 29
checks, with P13's figures recorded again unchanged), then the top's
(``signoff run signoff/tpr_top.toml --record -j 11`` on cores 0 to 10)
beside scan shift, the reset simulation and the strict antenna deck on cores
11 to 14. The top's run ended with SIGNOFF PASS::

    PASS  macros       11 of 11 items passed, 218 s
    PASS  electrical   19 of 19 items passed, 269 s
    PASS  slack        36 of 36 items passed, 274 s
    PASS  ir           2 of 2 items passed, 796 s
    PASS  rtl          7 of 7 items passed, 1051 s
    PASS  lvs          11 of 11 items passed, 1105 s
    PASS  mutants      2 of 2 items passed, 1521 s
    PASS  drc          3 of 3 items passed, 4336 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tpr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup is +0.145 ns in ``func`` at the slow corner (``event_code[3]`` to
``u_counters.event_base[16]``) and hold +0.049 ns at the fast corner
(``scan_in[36]`` to ``port_count_flat[224]``). The IR drop is 0.08% on VDD
(0.98 mV) and 0.09% on VSS (1.10 mV), and the workload's power 181.2 mW.
DRC ran the kit's main deck and its extra rules in nine parts with no
marker; the part ``extra0`` took 3,703 s, and the whole check 4,336 s.

A release run (``signoff run --release``, which leaves out the extra rules
on a die of this size) started on the same layout while the sign-off ran.
It passed 30 checks, DRC among them, and failed ``record``::

    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 534, recorded as 510 (within 0.02)
            fail wire_length_um: 6.015e+06, recorded as 6.3847e+06 (within 1.28e+05)

because ``runs/signoff.csv`` still held T11's top figures: the sign-off
run writes T15's at its end. A second release run, started while the
sign-off's last DRC part ran, reached its ``record`` item after the
figures had been written, and passed::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tpr_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release at e7f73ca passed too (30 checks). Both are
release 1.0 (``runs/reports/release_1.0.txt``).

The own checks, on the sign-off run's netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, ``func`` and ``shift``, slow and fast
     - PASS; setup +0.025 ns (``u_port1/u_walker.in_valid``, clk_p1,
       slow), hold +0.051 ns (``port_count_flat[224]``, fast)
   * - clock trees across the hierarchy
     - PASS; clk_core 2.477 to 3.023 ns, skew 0.546 ns (T14: 0.599 ns);
       port clocks up to 2.252 ns, skew 0.331 ns
   * - scan shift
     - PASS at both levels; 38 chains, 58,134 flops at the top
   * - four-state reset simulation
     - PASS at both levels
   * - strict antenna deck, final GDS
     - PASS; 2 gates over 200 (204.4), none over 220, in 33 minutes on 4
       cores (``runs/reports/strict_antenna_t15_final.txt``)
   * - ``make reset-timing``
     - every reset net met; top recovery +3.734 ns, removal +0.369 ns
       (``runs/reports/recovery_removal.txt``)

Flat timing and the clock-tree check were started by hand on the sign-off
run's parasitics while its DRC ran, with the make targets that ``make
signoff`` runs after it (``make -k -j3 flat-timing clock-tree``); the
recipe finds them up to date.

Not run
-------

``make signoff`` did not start from an empty build folder: the partition's
stages through its views and the top's through detailed routing came from
earlier invocations at the same scripts (``make port-views-cts``, ``make
top-route``, and the first ``make signoff`` at dd12736, stopped after the
third ECO round failed). The top ran on 10 threads to detailed routing
and 12 through the ECO rounds, not at the Makefile's default of 4, so a
run from an empty build folder at the defaults would give another routed
database, whose closure has not been shown. The top's release read the
recorded figures from the working tree before they were committed.
