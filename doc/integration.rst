Morlaix-TPR integration notes
=============================

Morlaix-TPR goes into the chip as one hard macro, ``tpr_top``: a strip about
5:1 that lies between the MAC row to the south and the switch core to the
north. It holds four hardened copies of the port partition ``tpr_port`` in a
row, with the top's own logic and the eight pool banks in the middle.
Both levels are signed off on the present RTL in runs P25 and T24, each
with SIGNOFF PASS; their figures are in the README and their run record,
and ``make handoff`` builds the views of both levels from them. The
figures in the body come from release 1.0, on the RTL before RTL 3: the
partition in run P13 and the top in run T15, for which ``signoff run
--release`` passed on both levels. Where T15 gave no figure of some kind,
the figure of T14 or of an older run is kept and its run is named beside
it. The outline is the same, but P25 and T24 differ in their figures and
in places: the partition's MAC pins are spread over their span since
P24, and ``clk_core`` reaches its sinks in 2.872 to 3.352 ns in T24
(T15: 2.477 to 3.023 ns). Whoever integrates P25 and T24 takes their
figures from the README and from the hand-off views themselves.

The ports, the registers and their timing in cycles are given in the
interface document (*Morlaix-TPR interface*) and are not repeated here.


Outline and pins
----------------

The outlines and pin regions are those of the floorplan of T14 and T15,
which kept the outline of freeze.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Pin edges
     - Pin layer
     - Signal routing
     - Supply pins
   * - ``tpr_top``
     - 8,116.80 x 1,534.68
     - north and south
     - Metal4
     - Metal2 to TopMetal1
     - VDD and VSS on TopMetal2
   * - ``tpr_port``
     - 1,395.36 x 1,394.82
     - south, north (at the core-side corner), east
     - Metal4 on the north and south edges, Metal3 on the east edge
     - Metal2 to Metal5
     - VDD and VSS on TopMetal1

The top uses every metal up to TopMetal1 for signals and TopMetal2 for its
supply straps, so the chip cannot route across the strip except on TopMetal2
between those straps.

The floorplan places the top's pins in the regions below, measured from the
strip's west edge. The exact places are in the top's LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - x (um)
   * - north
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 2,911.47 to 3,150.41
   * - north
     - ``cfg_tdata``, ``cfg_tvalid``, ``cfg_tready``
     - 3,198.20 to 3,676.09
   * - north
     - ``sts_tdata``, ``sts_tvalid``, ``sts_tready``
     - 3,676.09 to 4,010.61
   * - north
     - ``clk_core``
     - 4,034.88
   * - north
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[37:32]``, ``scan_out[37:32]``
     - 4,058.40 to 4,153.98
   * - north
     - ``msg_tdata``, ``msg_tkeep``, ``msg_tlast``, ``msg_tuser``,
       ``msg_tvalid``, ``msg_tready``
     - 4,201.77 to 4,918.60
   * - north
     - ``scan_in[31:16]``, ``scan_out[31:16]``
     - 4,966.39 to 5,205.33
   * - south
     - ``clk_p0``, ``p0_*``
     - within 20 um of 884.66 to 1,124.66
   * - south
     - ``clk_p1``, ``p1_*``
     - within 20 um of 2,316.50 to 2,556.50
   * - south
     - ``clk_p2``, ``p2_*``
     - within 20 um of 5,560.30 to 5,800.30
   * - south
     - ``clk_p3``, ``p3_*``
     - within 20 um of 6,992.14 to 7,232.14

The south pins of port N sit directly under partition N's own receive pins,
so each MAC stream runs straight down to its partition. Inside the
partition the receive pins (``clk_port``, ``rx_*``, ``link_up``, ``sleep``)
take a 240 um span of the south edge centred 72% of the width from its west
edge, spread evenly 5.28 um apart (x 887.04 to 1,108.80 um), so that the
top's input buffers and antenna diodes for them fit the strip below. The record, grant, credit, settings and status pins (``clk_core``,
``core_rst_n``, ``rec_*``, ``blk_*``, ``pcfg_*``, ``pst_down``) take the
150 um at the north-east corner, x 1,240.56 to 1,390.56 um, and the test pins
(``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``) take the
east edge from y 1,121.04 to 1,241.04 um. The mirrored copies have all of
these at mirrored x, and their test pins on the west edge.


Partitions in the strip
-----------------------

From west to east the strip holds P0, P1, the top region, P2 and P3, with
channels of 36.48 um between them. P2 and P3 are mirrored about the y axis
(MY, ``FN`` in the DEF), so that every partition's core-side corner faces the
top region.

.. list-table::
   :header-rows: 1

   * - Instance
     - Port clock
     - Lower-left corner (um)
     - Orientation
   * - ``u_port0``
     - ``clk_p0``
     - 0.00, 18.90
     - R0
   * - ``u_port1``
     - ``clk_p1``
     - 1,431.84, 18.90
     - R0
   * - ``u_port2``
     - ``clk_p2``
     - 5,289.60, 18.90
     - MY
   * - ``u_port3``
     - ``clk_p3``
     - 6,721.44, 18.90
     - MY

The top region runs from x 2,863.68 to 5,253.12 um. Below the partitions, five
rows (18.90 um) hold the top's buffers for the receive pins and the first
pair of TopMetal2 straps. Above them a band from y 1,413.72 um to the north
edge carries the outer partitions' buses with their repeaters and pipeline
flops, and the ``clk_core`` trunk 40 um above the partitions. The band and the
channels have soft placement blockages, so only those cells sit there.

The partition is 153 steps of 9.12 um wide (19 sites and four TopMetal1
pitches), so a mirrored copy keeps its straps and pins on the top's tracks.
A tool that reads the top's DEF must place an ``FN`` macro from its LEF size.
KLayout's DEF reader did not, and left ``u_port2`` and ``u_port3`` a partition
width west of their places (run T6's LVS). Our GDS step therefore places
every macro from its LEF size and DEF placement.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Source
     - Period in ``func``
     - Period in ``shift``
   * - ``clk_core``
     - north, mid-strip
     - switch clock generator
     - 8.333 ns (120 MHz)
     - 40 ns
   * - ``clk_p0`` to ``clk_p3``
     - south, under partition N
     - PHY receive clock of port N
     - 7.999 ns (125 MHz + 100 ppm)
     - 40 ns

The port clocks are asynchronous to the core and to each other, and each may
stop in sleep or on link loss while the others run. The constraints have no
clock groups. Every crossing is bounded by a maximum delay of 7.5 ns without
clock latency and has no hold check, and every synchronizer lies inside a
partition. The only crossing that starts in the top is the settings bus
(``pcfg_data`` and ``pcfg_toggle``) from core registers into each
partition's port domain. Timing uses 0.25 ns of setup and 0.05 ns of hold
uncertainty and 5% OCV derates, early and late, on cells and wires.

Insertion delay
~~~~~~~~~~~~~~~

Each view gives the partition's clock trees differently:

.. list-table::
   :header-rows: 1

   * - View
     - What it gives
     - Figure
     - Run
   * - Liberty view of the partition, per corner
     - a minimum and a maximum clock tree path from each clock pin to the
       partition's registers
     - ``clk_core`` 0.703 to 0.876 ns, ``clk_port`` 1.563 to 1.883 ns
       (rising edge, slow corner)
     - P13's hand-off views, read by T15's ECO rounds and sign-off
   * - LEF abstract
     - none
     -
     -
   * - netlists with SPEF, read flat
     - every tree in full, pin to register
     - ``clk_core`` 2.477 to 3.023 ns, port clocks 1.919 to 2.252 ns, slow
       corner
     - T15 with P13

The Liberty figures are not in the run records and are read from P13's
views themselves (``min_clock_tree_path`` and ``max_clock_tree_path`` of
each clock pin). Across the hierarchy the targets are 0.6 ns of skew and
4.6 ns of insertion delay per domain. The flat clock-tree check of T15 with
P13 passes both. It counts 13,066 ``clk_core`` sinks, eight of them SRAM
macros, and 11,272 on each port clock. The earliest ``clk_core`` sink is in
``u_port0`` (``u_port0/u_record_fifo.head[38]``) and the latest in the top
(``u_table.g_entry[72].entry_state[3]``), which leaves 54 ps of the skew
target:

.. list-table::
   :header-rows: 1

   * - Domain
     - Sinks (ns)
     - Skew (ns)
     - Run
   * - ``clk_core``, partitions' sinks (268 in each)
     - 2.477 to 2.859 (``u_port0`` 2.477 to 2.665, ``u_port1`` 2.636 to
       2.825, ``u_port2`` 2.671 to 2.859, ``u_port3`` 2.516 to 2.704)
     -
     - T15 with P13
   * - ``clk_core``, the top's own sinks (11,994)
     - 2.541 to 3.023
     -
     - T15 with P13
   * - ``clk_core``, whole domain
     - 2.477 to 3.023
     - 0.546
     - T15 with P13
   * - port clocks, each of ``clk_p0`` to ``clk_p3``
     - 1.919 to 2.252
     - 0.331
     - T15 with P13
   * - partition alone, at its port registers
     -
     - 0.041 ``clk_core``, 0.141 ``clk_port``
     - P13

The chip has to balance its own ``clk_core`` sinks against these figures.
The port budgets below count from the mean register arrival of each level,
not from the pin. At the slow corner that mean is 1.050 ns for the
partition's ``clk_core`` registers and 2.009 ns for its ``clk_port``
registers (P13's sign-off), and 2.616 ns for the top's own registers (T14's
sign-off, which times the top's budgets from ``did_value_flat[411]``, the
register nearest that mean).

Balancing clk_core across the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` reaches the top's registers, its clock gates, the eight banks and
the four partitions' ``clk_core`` pins at the ends of the band. The top's clock
stage builds it in four steps:

1. The partitions' and banks' clock pins are taken off the net, and the tree
   builder balances the top's own sinks only.
2. A trunk of ``sg13g2_buf_16`` chains runs from a root beside the clock pin
   along the band to each partition pin, with the same number of stages to
   each and at most 450 um between stages.
3. Each bank's clock pin hangs on the branch of the register tree near it
   whose edge is closest to the register mean.
4. The partition's internal latency is taken from its slow Liberty view (the
   mean of the two clock tree paths). The top's own tree is delayed at its
   root by whole ``sg13g2_buf_4`` stages until its register mean meets the
   latest partition's, and the nearer partitions' pins are padded by whole
   stages up to that mean.

The stage then gives each bank that shares a leaf net with registers a clock
buffer of its own beside the feed, and delays the clock gates whose
registers come earliest. T11's fourth ECO round did these two steps on
extracted wires, and the stage now does them on placement estimates.

In runs T14 and T15, whose clock-tree stages are the same line for line,
the stage read P13's view with an internal latency of 0.907 ns. It delayed the top's tree by two stages to a
register mean of 2.695 ns, padded ``u_port0`` to ``u_port3`` by 1, 4, 4 and
1 stages, which brought their pins to 1.696, 1.782, 1.808 and 1.735 ns, and
delayed every clock gate with a register earlier than 2.675 ns. These
figures are placement estimates, and the flat check above gives the
extracted result.


Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Asserted
     - Released
     - Minimum length
   * - chip reset
     - ``rst_n``, north
     - asynchronously, in every domain at once
     - by a two-flop synchronizer per domain, the core's in the top
       (``core_rst_n`` to the partitions) and one per partition on its port
       clock
     - 100 ns
   * - port request
     - ``pN_link_up`` low or ``pN_sleep`` high, south
     - asynchronously into two flops, then two plain port-clock flops that
       reset the partition's session logic on a port edge
     - after the fourth edge of the running port clock
     - two ``clk_pN`` cycles with the clock running, any length while it is
       stopped

``rst_n`` needs no clock edge while it is low, so the chip may hold it with
any port clock stopped. The wire from the pin to the synchronizers is bounded
to 7.5 ns. After ``rst_n`` rises, the first configuration command is taken at
the fourth ``clk_core`` edge, and the first receive word at the fifth edge of
its port clock. The same five edges count after a port request ends or a
stopped clock returns, within the bound of six. In test mode every reset
follows ``rst_n`` directly and the port requests are masked, so the first
command is taken at the second core edge. The specification derives both
minimum lengths (*Morlaix-TPR specification*, section Minimum lengths).

Recovery and removal are met at every corner on every asynchronously reset
flop:

.. list-table::
   :header-rows: 1

   * - Level
     - Recovery, slow (ns)
     - Removal, fast (ns)
     - Run
   * - ``tpr_port``
     - +0.418 (``core_rst_n`` to ``u_record_fifo.fetch_ahead[0]``)
     - +0.121 (``core_rst_n`` to ``rec_req``)
     - P13 (its sign-off passes every recovery and removal item at all three
       corners)
   * - ``tpr_top``
     - +3.734 (``core_sync_n``, 5,507 flops)
     - +0.369 (``core_sync_n``)
     - T15 with P13

``make reset-timing`` writes this report for the hand-off: the worst
recovery and removal check of each level at each corner, with its path. The
hand-off also has the restart results as a table, which make builds from the
bench's output of its ``restart`` run. In the sign-off runs of P13 and T14
that run takes the first word after a port clock returns at edge 5 (at
most 6) and loses no message on the running ports.


Port budgets
------------

Every budget counts from the mean clock arrival at the level's registers. An
input is driven by ``sg13g2_buf_4`` and an output loaded with 15 fF.

.. list-table::
   :header-rows: 1

   * - Top-level pins
     - Clock
     - ``func``
     - ``shift``
   * - ``pN_rx_*``
     - ``clk_pN``
     - input 3.2 ns
     - input 3.2 ns
   * - ``msg_tdata``, ``msg_tkeep``, ``msg_tlast``, ``msg_tuser``, ``msg_tvalid``
     - ``clk_core``
     - output 4.2 ns
     - output 4.2 ns
   * - ``msg_tready``
     - ``clk_core``
     - input 3.8 ns
     - input 3.8 ns
   * - ``cfg_t*``, ``sts_t*``
     - ``clk_core``
     - 3.8 ns each way
     - 3.8 ns each way
   * - ``scan_in``, ``scan_out`` of chain k
     - the chain's clock
     - a quarter of the period each way
     - 10 ns each way
   * - ``rst_n``, ``pN_link_up``, ``pN_sleep``
     - none
     - asynchronous, 7.5 ns to the synchronizers
     - held inactive

The minimum delay is 0 on every clocked top-level pin. The partition's own
budgets, which the top meets inside the strip, are these:

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Clock
     - Budget
   * - ``rx_*``
     - ``clk_port``
     - input 3.4 ns (the top's 3.2 ns and 0.2 ns of wire), minimum -0.8 ns
   * - ``core_rst_n``, ``rec_grant``, ``blk_credit_*``, ``pcfg_data``,
       ``pcfg_toggle``
     - ``clk_core``
     - input 4.8 ns
   * - ``rec_*``, ``blk_req``, ``pst_down``
     - ``clk_core``
     - output 4.8 ns
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 4.8 ns in ``func``, 10 ns in ``shift``

The negative minimum on the receive inputs keeps their hold delay inside the
partition. The top has no register on a port clock, so it times these inputs
through the partition's view from the clock's source, where the partition's
whole tree counts as hold. The top's repair stage works on the partition's
clock-tree views and can put a delay cell in front of a receive pin. Each of
the top's ECO rounds, on the hand-off views, turns such a cell back into a
buffer where hold allows, because across the hierarchy its delay comes out
of the partition's 3.4 ns.


Power
-----

The macro has one supply pair, VDD and VSS, and every SRAM supply pin
(``VDD!``, ``VDDARRAY!``, ``VSS!``) is joined to it inside.

.. list-table::
   :header-rows: 1

   * - Level
     - Straps
     - Width, spacing, pitch (um)
     - Role
   * - ``tpr_top``
     - TopMetal2, horizontal, VDD and VSS pairs over the whole strip
     - 4.5, 2.0, 50.0
     - the top's supply pins
   * - ``tpr_top``
     - TopMetal1, vertical, over the strip outside the partitions
     - 2.2, pitch 75.6, offset 13.6
     - to the rails, and down to the banks' Metal5 straps
   * - ``tpr_port``
     - TopMetal1, vertical
     - 2.2, pitch 75.6, offset 13.6
     - the partition's supply pins, joined to the top's TopMetal2 by vias
   * - ``tpr_port``
     - Metal5, horizontal, a VDD and a VSS strap centred on rails of their
       own net (from run P12)
     - 1.0, one row apart, pitch 75.6
     - joined to the TopMetal1 straps only

The first TopMetal2 pair lies over the buffer rows under the partitions. The
chip's grid must join the TopMetal2 straps. The static IR-drop limit of 3%
per rail is shared between the levels, because their drops add: 1.5% for a
partition and 1.5% for the top, each fed at its own pins on their highest
layer. The drop between the chip's supply and the top's TopMetal2 pins is the
chip's own.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured, VDD and VSS
     - Power, workload, typical corner
     - Run
   * - ``tpr_port``
     - 1.5%
     - 0.096% (1.15 mV), 0.097% (1.17 mV)
     - 31.7 mW
     - P13
   * - ``tpr_top``
     - 1.5%
     - 0.08% (0.98 mV), 0.09% (1.10 mV)
     - 181.2 mW with the four partitions
     - T15


Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops in
     - Clock
   * - 8N to 8N + 6
     - partition N
     - ``clk_pN``
   * - 8N + 7
     - partition N, its core-side flops
     - ``clk_core``
   * - 32 to 38
     - the top's own registers
     - ``clk_core``

Each chain has at most 2,000 flops and ends on its own ``scan_out`` pin. No
chain mixes clock domains, so there are no lockup latches, and none ends on a
synchronizer's first stage. The 39 chains hold 58,764 flops with the
partitions (T23 with P24), 11,677 of them in each partition (P24).

In shift every clock pin carries the 25 MHz scan clock (40 ns), ``scan_en``
and ``test_mode`` are 1, ``rst_n`` and every ``pN_link_up`` are held at 1 and
every ``pN_sleep`` at 0. ``scan_en`` selects the scan input of every scan
flop and is the test enable of every clock gate. ``test_mode`` makes the
core, port and session resets follow ``rst_n`` and masks the port requests,
so no synchronizer on a chain can reset the domain while it shifts. Both must
be 0 in functional operation. The scan shift simulation passes through every
chain on P13's and T15's final netlists (2,584 shift cycles).


Hand-off views
--------------

``make handoff`` builds the views of both levels into
``build/handoff/tpr_port`` and ``build/handoff/tpr_top`` and lists every file
in ``build/handoff/manifest.csv`` with its run, commit and checksum. The files
are ``LEVEL.gds``, ``LEVEL.lef``, ``LEVEL_CORNER.lib``, ``LEVEL.v`` and
``LEVEL_pg.v`` (without and with supply pins), ``LEVEL_CORNER.spef`` and
``LEVEL_MODE.sdc``. Each file is read back before the manifest is written.
The SDC files are written by ``write_sdc`` after each mode is read on the
final database, so they need no variable of the flow, and their port delays
refer to a register at the mean clock arrival of that netlist.

.. list-table::
   :header-rows: 1

   * - View
     - Corner or mode
     - Serves
   * - GDS, each level
     -
     - the chip's layout. The top's GDS holds the partition's GDS in place.
   * - LEF abstract, each level
     -
     - placement and routing of the level above
   * - Liberty, each level
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C),
       each written in a session of its own
     - timing of the level above at each corner (setup and recovery bind at
       slow, hold and removal at fast), and power at typical
   * - netlist with supply pins
     -
     - LVS and power connection
   * - netlist without supply pins
     -
     - static timing and gate-level simulation
   * - SPEF, each level
     - slow, typical, fast
     - static timing of the netlist, with the extracted capacitance times
       1.12, 1 and 0.88 as sign-off scales it
   * - SDC, each level
     - ``func`` and ``shift``
     - the level's clocks, budgets, case analysis and crossing bounds

The partition's views that the top is finished and signed off against are
these hand-off views themselves: the LEF and the three Liberty views written
from the partition's final database (P13's for T15), each Liberty view from
its own corner's wires. They are written in ``func`` without input drivers,
and the partition's clock trees stand in them as described above. Their
setup and hold arcs hold the partition's part of each path with its 5% OCV
(data late against clock early for setup, the reverse for hold), because
derates on cell and net delays leave a check arc as it is. Their delay arcs,
from a clock pin to an output and along the clock tree paths, are nominal. A
reader therefore sets the usual 5% derates, early and late, on cell and net
delays, and adds no derate of its own to the check arcs (``-cell_check``).
The hand-off Liberty of ``tpr_top`` is written and read in the same way. The
views of release 1.0 (P13's and T15's) have nominal check arcs, so their
setup and hold slack into a partition or into ``tpr_top`` leaves out the
OCV of the path inside the view. The ``shift`` mode across the
hierarchy is checked flat on the netlists with their SPEF. A chip timing run
that reads both netlists flat must read the top's SDC with ``SDC_FLAT`` set
to 1, which adds the bounds of the crossings inside the partitions. Read
flat, T15 with P13 meets both modes at both corners. The closest setup path
is ``u_port1``'s walker input (``u_port1/u_walker.in_valid``) in ``func`` at
the slow corner, with +0.025 ns where the partition alone has +0.094 ns
(P13). At the fast corner the closest hold paths end at the top's
``port_count_flat[224]`` on ``clk_core`` (+0.051 ns) and at the partitions'
pointer banks on their port clocks (+0.053 ns).


Antenna diodes at the partition edges
-------------------------------------

The partition's abstract carries no antenna values, so a top-level wire into
a partition pin, or from a partition output to a top gate, can break the
antenna rule in the GDS while the flow's and sign-off's antenna checks
pass. The top flow therefore places an ``sg13g2_antennanp`` beside each
partition input and beside each top gate that a partition drives, before
global routing (790 in runs T14 to T16: 392 at partition inputs, 398 at top gates).
The stricter copy of the kit's antenna deck marked 49 gates over the ratio
of 200 on T11's GDS, which had no such diodes, up to 705 and 30 of them
over 220. The edge diodes alone do not clear them. On T15's routed GDS,
before its ECO rounds, the deck still marked 88 gates, 59 of them over 220
and up to 571.7. The deck therefore reads the routed GDS while the first
ECO round runs, and the second round places a diode at each pin that it
marks (43 pins in T15). On T15's final GDS no gate is over 220, and two are
over 200, the larger at 204.4.


Known limits
------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Figure
     - Run
   * - The repair stage's placement estimates miss the extracted load of
       long nets, so the routed database starts the ECO rounds far from
       closure, and the top needs three of them.
     - clk_core -0.736 ns (214 endpoints) extracted before the ECO rounds
       and +0.145 ns at sign-off, three rounds in 1 h 30 min (T15). At
       global route -0.829 ns (T14).
     - T15, T14
   * - Antenna ratios over the limit in the strict deck.
     - 2 gates over 200, the larger at 204.4, none over the project's bound
       of 220 (final GDS)
     - T15
   * - The bitmap's forwarding path is never taken from the ports (cycle
       argument in the specification; a bound checker shows it over every
       bench run).
     - closest approach 10 cycles, against the 1 that forwarding needs
     - ``make reset-check``
   * - Cell counts far above the requirements' estimates.
     - 28,859 per partition (P13) and 48,969 at the top (T14 to T16) against 17,000
       and 15,000
     - synthesis
   * - The open points of the interface document: a session can outlive its
       timeout by up to one scan of the contexts and one tick, and counter 10 counts only
       sessions that hold a block.
     - no figure
     -
