P13: the partition rebuilt from a clean build folder
=====================================================

The build folder that held P12 and T13 was lost with the machine that ran
them, so P13 rebuilt the partition from synthesis with ``make port`` on 9
threads (``THREADS=9 CPUS=0-8``, commit c1f6dee for the scripts that it
ran). It is the first time one ``make`` took the partition from RTL to its
hand-off views without a stop, in 67 minutes: 17 minutes of detailed
routing and 24 and 18 minutes for the two ECO rounds.

Synthesis gave the same 28,859 cells as P12, and repair the same estimates
(clk_port +0.064 ns, hold +0.085 ns, clk_core +0.326 ns). From global route
on, the present shared scripts give slightly different figures:

.. list-table::
   :header-rows: 1

   * - Stage (flow, slow corner)
     - P12
     - P13
   * - global route (estimates)
     - -0.556 ns (112 endpoints), hold -0.134 ns
     - -0.521 ns (98 endpoints), hold -0.154 ns
   * - first ECO round, extracted wires before repair
     - -0.140 ns (19 endpoints), hold -0.042 ns
     - -0.009 ns (1 endpoint), hold -0.039 ns
   * - second ECO round, extracted wires before repair
     - -0.135 ns (12 endpoints), hold +0.019 ns
     - +0.029 ns, hold +0.007 ns
   * - finish
     - +0.110 ns, hold +0.130 ns
     - +0.105 ns, hold +0.112 ns, clk_core +0.251 ns

The first round replaced 2 hold delay cells, inserted 20 electrical and 49
hold buffers and 59 antenna diodes in two antenna rounds; the second
inserted 9 electrical buffers. Global route reported no overflow. The
finish report still lists one fanout of 11 against the flow's 8
(``fanout19534``), which sign-off's limits pass.

Sign-off
--------

``signoff run signoff/tpr_port.toml --record -j 8`` on cores 0 to 8 ended
in 30 minutes with ``SIGNOFF PASS tpr_port: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record``. DRC took most of it::

    PASS  slack        36 of 36 items passed, 305 s
    PASS  lvs          12 of 12 items passed, 515 s
    PASS  mutants      2 of 2 items passed, 1218 s
    PASS  drc          3 of 3 items passed, 1821 s

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - P12
     - P13
   * - setup, slow corner
     - +0.077 ns
     - +0.094 ns (``rx_data[8]`` to ``u_walker.more_segments``)
   * - hold, fast corner
     - +0.050 ns
     - +0.053 ns
   * - recovery (slow), removal (fast)
     - +0.426 ns, +0.124 ns
     - +0.418 ns, +0.121 ns
   * - static IR drop, VSS and VDD
     - 0.097%
     - 0.097% (1.17 mV), 0.096% (1.15 mV)
   * - power, workload, typical corner
     - 31.7 mW
     - 31.7 mW
   * - mutants, all and control
     - 86.7%, 100%
     - 86.7% (26 of 30), 100% (20 of 20)
   * - coverage, lines and branches
     - 98.6%, 98.0%
     - 98.6%, 98.0%
   * - DRC, LVS, routing, antennas
     - clean
     - clean

The abstract that ``views.tcl`` writes from the routed database obstructs
every layer from x = 4.175 um, because two Metal3 wires (``net15413`` and a
CAM tag bit) run at x = 4.32 um, west of the rows; the one from the
clock-tree stage starts at 4.8 um. Run T14 placed and routed the top on the
second, and its routing was read for wires in that band (see T14).
