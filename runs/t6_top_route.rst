T6: the top on P9's views, with the trunk balanced and the strip cleared
=====================================================================

T6 ran the top against the views that P9 wrote after its clock tree and
repair (``PORT_VIEWS=build/tpr_port/views_cts``), so that the top could start
while the partition was routed. Three causes found in T5 were fixed first.

**The strip below the partitions.** T5's global route overflowed almost
entirely in the 18.9 um strip under the partitions (9,292 of 9,632 overflow
entries at capacity 0). About 450 delay cells sat there on the rx inputs,
because the top times the partition's port-clock inputs from the clock's
source and the partition's whole tree counted as hold. The partition now
keeps that delay itself (record P8 and P9), and T6 added 528 hold buffers
in all, against 1,026 in T5.

**The clk_core trunk against the top's tree.** The trunk reached the outer
partitions at 1.72 ns and the inner ones at 1.43 ns, while the top's
registers had a mean of 2.21 ns, and the view gives 0.79 to 0.99 ns from the
partition's clk_core pin to its registers. The tree stage now delays the top's
tree and pads the inner trunks by whole sg13g2_buf_4 stages::

    bank clock target 2.270 ns, register mean 2.270 ns
    top tree delayed by 2 stages: register mean 2.758 ns, partition internal 0.922 ns
    partition clock pad: u_port0 2 1.831
    partition clock pad: u_port1 4 1.786
    partition clock pad: u_port2 4 1.818
    partition clock pad: u_port3 1 1.741

The target for each pin was 1.836 ns. The same stage showed that the banks'
branch search had compared the falling edge's arrival with a rising-edge
target, so T5's banks took the earliest branches (1.25 ns against a register
mean of 2.19 ns); it now compares rising edges.

**Long band wires.** A P3 scan output in T5 drove 0.19 pF of band wire
from the partition pin, with 1.2 ns of slew and -0.25 ns at clk_p3. The top's
electrical repair now adds a repeater every 800 um (1,220 buffers on 1,028
nets at placement; OpenROAD notes that its own optimum for sg13g2_buf_4 would
be 1,471 um). After the tree and repair:

.. list-table::
   :header-rows: 1

   * - After repair
     - T5
     - T6
   * - clk_core
     - -0.162 ns
     - -0.085 ns
   * - clk_p0, clk_p3
     - -0.257, -0.253 ns
     - +0.093, +0.096 ns
   * - hold (slow and fast), hold buffers
     - +0.036 ns, 1,026
     - +0.037 ns, 528

Global route
------------

The overflow left after T6's tree sits in one place: the mouths of the
northern bank group's pin channel, where the buses of banks 4 and 6 turn
east into the middle of the top region (x 3,600 to 3,650 um, y 550 to
750 um), and a smaller spot at the western edge of the right column. The
global router's trials, each on T6's repaired database:

.. list-table::
   :header-rows: 1

   * - Setting
     - Iterations
     - Overflow
   * - the stage's adjustments (Metal2 0.65, Metal3 0.5, above 0.15)
     - 5
     - 253
   * - Metal3 0.35 and Metal5 0.1
     - 30
     - 93
   * - the stage's, with 0.3, 0.15 and 0.05 on Metal2, Metal3 and Metal5 in
       both pin channels
     - 30, then again with the clock NDRs dropped
     - not converged (stopped)
   * - the stage's (the T6 stage run)
     - 30, then again with the clock NDRs dropped
     - 157 (Metal5 126, Metal3 21)

The antenna repair in that stage then placed 277 diodes and its reroute ran
for 30 minutes without ending, so it was stopped. The global-route stage now
saves the route with its overflow after 10 iterations and leaves the
antennas to the ECO stage. T7 tried 80 um pin channels (strip 8,180.64 um,
51.8%) and was stopped after its tree, to give T6's detailed route the
cores.

Detailed route
--------------

The detailed route started from the saved global route with 8 threads
(``TOP_THREADS=8``) and took about 20 minutes a pass at first::

    [INFO DRT-0199]   Number of violations = 28643.
    [INFO DRT-0199]   Number of violations = 5580.
    [INFO DRT-0199]   Number of violations = 4739.
    [INFO DRT-0199]   Number of violations = 233.
    ...
    [INFO DRT-0199]   Number of violations = 0.

It ended with no violation after 15 passes and 1 h 27 min, with 6,400,068 um
of wire and 615,981 vias, so the overflow left at global route did not stop
it. The stage then finished the routed database without the ECO
(``TOP_FINISH_FROM=routed``), and the GDS was merged with P9's partition GDS.
The flow's own report on the extracted top (nominal RC, slow corner, P9's
views after the tree):

.. list-table::
   :header-rows: 1

   * - Group
     - Global route (estimated)
     - Final (extracted)
   * - clk_core
     - -0.541 ns, 171 endpoints
     - -0.502 ns, 22 endpoints (TNS -5.94)
   * - clk_p0, clk_p3
     - +0.013, -0.006 ns
     - +0.172, +0.154 ns
   * - hold
     - -1.002 ns
     - -0.037 ns

No ECO, no antenna repair and no DRC or LVS has run on the top. Its first
sign-off run was a subset (``build/signoff/tpr_top``, 858 s on 15 cores):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, placement, macros, grid, routing, parasitics, corners,
       clocks, sdc, constrained, exceptions
     - pass; the top's own registers have 0.543 ns of skew and a mean
       latency of 2.665 ns at the slow corner
   * - slack
     - setup -0.975 ns (93 endpoints, the E2E checker's ``id_field`` to
       ``stage2_max_delta``); hold -0.365 ns at slow (``scan_in[1]`` into
       P0) and -0.299 ns at fast (25 endpoints, ``read_addr`` to the banks'
       ``A_MEN``)
   * - electrical
     - slew over on 232 pins (worst 7.19 ns, the bank clock-gate enables),
       capacitance over on 25, fanout 16 on 14 clock nets of the intake slot
       gates
   * - size
     - 49,024 cells against at most 45,000
   * - levels
     - fails, because P9's own run fails

The slew, capacitance and hold misses are what the skipped ECO stage is
for; the checker's setup path and the clock-gate fanout need their own
look.
