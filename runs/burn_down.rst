Burn-down by class
==================

Each class of sign-off miss with its figure before and after each fix, and
the run that measured it. Figures are the sign-off command's own unless a row
says otherwise. T6 was the top's first full sign-off run; T8 to T11 are its
four ECO rounds on T6's routed database. P9 and P10 are the partition's.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Class
     - First figure (run)
     - Latest figure (run)
     - Fixes, in order, with the run that showed each
   * - Setup
     - -0.975 ns (T6)
     - +0.147 ns (T18, one ``make signoff`` from an empty build folder,
       sign-off unfinished; T16 +0.102 ns, T15 +0.145 ns)
     - -0.326 ns after the first ECO round on extracted wires (T8);
       -0.078 ns with the wires scaled per corner as sign-off scales them
       (T9); -0.021 ns with extracted electrical repair and bank clock
       buffers (T10); +0.055 ns with hold delay cells swapped off
       setup-critical paths (T11); on the present RTL, -0.082 ns after one
       round (T13), +0.088 ns after three, the third for a path behind the
       second round's own buffer (T14); the third round stopped on RSZ-0074
       after pin swaps, with -0.068 ns left on a chain of 1x gates (T15,
       first attempt); slow drivers sized up one step in every round and no
       pin swaps: +0.145 ns (T15); the same scripts from an empty build
       folder on 6 threads and P14's views: +0.102 ns (T16)
   * - Hold, fast corner
     - -0.299 ns (T6)
     - +0.049 ns (T15, T16; T14 +0.070 ns)
     - -0.132 ns (T8); -0.039 ns (T9); +0.005 ns (T10); +0.052 ns with the
       early gated clocks delayed (T11)
   * - Recovery and removal
     - not recorded before T11
     - +3.734 ns recovery, +0.369 ns removal (T15)
     - none needed
   * - Slew and capacitance
     - 232 slew and 25 capacitance misses (T6)
     - none (T14, T15, T16)
     - ECO electrical repair (T8); repair on the extracted violators with
       a strong buffer (T10); far loads buffered at their centre (T11);
       on the present RTL 5 slew misses after one round (T13), 10 after
       one and none after two (T14)
   * - Port buffers (electrical)
     - 3 scan ports on a flop with no buffer: ``scan_in[38]``,
       ``scan_out[35]``, ``scan_out[37]`` (T23)
     - passes: each of the top chains' 14 ports on a buffer of its own
       (T24's sign-off)
     - a buffer beside each top chain port after stitching, in the scan
       stage (d1f6513)
   * - Antennas, sign-off
     - 277 diodes' reroute stopped (T6)
     - clean (T8 to T11)
     - antenna rounds in the ECO stage (T8)
   * - Antennas, strict deck (own check)
     - 49 gates over a ratio of 200, 30 over 220, largest 704.9 (T10)
     - 0 over 220, 2 over 200, largest 204.4 (T15's final GDS, inside
       ``make signoff``); 2 over 220, largest 228.6, inside the
       partitions' bitmap bank (T16 with P14); that gate cleared on the
       partition's own final GDS, 0 over 220, largest 200.6 (P17), and no
       gate marked (P19); T18's final GDS not finished in its session
     - diodes beside every partition input and every top gate a partition
       drives, before global routing: in the flow since 301b346, first
       routed in T13, which they did not clear; the deck's report path
       made absolute (d800ff8); T14's routed GDS 55 over 220, largest
       446.2; an sg13g2_antennanp at each pin that the deck marks on the
       routed GDS, placed by the second ECO round (36 diodes, T14; 43 for
       59 over 220 and a largest 571.7 on T15's routed GDS; 44 for 61 in
       T16, which leave two gates of the partition over 220); the same
       step in the partition's flow (P15: 30 diodes for 46 over 220 on its
       routed GDS, the bitmap bank's gate kept, its diode on a tie net);
       the diode on the three pins nearest the mark (P16: kept); each mark
       inside an SRAM traced to the pin its net reaches (P17: cleared)
   * - Flat timing across the hierarchy (own check)
     - -0.039 ns in ``func`` at the slow corner, one walker input per port
       (T16 with P14)
     - -0.059 ns in ``func`` at the slow corner at
       ``u_record_fifo.head[43]``, the partition's own miss, with the
       walker inputs at +0.111 ns (T18 with P18, one ``make signoff``);
       passes in both modes at both corners with P15 (T17)
     - the top's delay cells in front of the MAC pins, put in at repair on
       the clock-tree views, swapped for buffers in each ECO round where
       the final views leave hold slack (T17: 16 cells, 0.60 to 0.62 ns of
       hold slack each)
   * - Antennas, sign-off check on the routed database
     - 32 nets, up to a ratio of 288, at the group registers' inputs (T13
       routed)
     - 1 net (ratio 278) after the ECO round's three antenna rounds (T13)
     - the ECO stage's antenna rounds (T8)
   * - DRC
     - not finished, 28,836 latch-up markers (T6)
     - 0 (T11, T15, T24, the kit's deck with its extra rules; T23 no
       verdict in a copied build folder)
     - partitions placed from their LEF size and DEF placement in the GDS
       (T8: 0); 9 markers (6 Act.b, 3 M1.b) at three overlapping registers
       after the second ECO (T9), cleared by legalizing with the
       overlapping cells left free (T10, T11)
   * - LVS
     - u_port2 and u_port3 a partition width west (T6)
     - clean (T8, T11, T14, T15, T16)
     - mirrored partitions placed from their LEF size (T8)
   * - RTL comparison
     - 11 registers and sts_tdata[63] (T6)
     - passes on the layouts of T14, T15 and T16 (7 of 7)
     - group_count packed and sts_tdata[63:48] constant in the RTL (R1)
   * - Mutants
     - 23 of 30 (T9)
     - 26 of 30 (T24's sign-off at d8d67db; 25 of 30 by the design's own
       bench, which binds at a release)
     - a settings-toggle case in e2e (25) and header-bad segments decided
       behind runt EVENTs in overrate (26, R2 at 07a4475); RTL 3's late
       drop made that mutant unobservable (25 at fdf2ced); counter 12 taken
       past 2^16 in the extra run ``counters`` (26, 8265b6e)
   * - Macros (abstract)
     - ``lef/tpr_port``: the top's database carries the clock-tree stage's
       abstract, obstructions from 4.8 um against 4.175 um (T14)
     - 11 of 11 (T15, T16)
     - both abstracts obstruct the whole outline (18c74e2), first built in
       T15
   * - Size
     - 49,024 cells against 45,000 (T6 to T11)
     - passes: the locked planned size is now 102,400 cells
     - the limit was corrected, not the design
   * - Global-route overflow
     - 194, 154 of them at the west mouth of the northern bank group's pin
       channel (T6)
     - 0 (T13a, T13)
     - each column's pair of banks selected in its part of the channel, so
       64 read bits leave it instead of 128 (ce5034e), first run T12: 1;
       P12's views and the present scripts (T13a): 0; word selects placed
       by script and the channels soft-blocked (T13): 0
   * - Die area (goal)
     - 12,484,676 um2 against 12,456,700 (T13a, strip 8,135.04 um)
     - 12,456,691 um2 (T13)
     - the strip's width at freeze is a floorplan setting, and the cells
       added since freeze raise the top's utilization to 52.4% (542b268)
   * - Setup at global route (estimates)
     - -1.014 ns (T13a)
     - -0.369 ns (T13)
     - engine logic kept out of the bank pin channels, whose nets left
       through a mouth (cad18fa)

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Class
     - First figure (run)
     - Latest figure (run)
     - Fixes, in order, with the run that showed each
   * - Setup
     - -0.052 ns, 2 endpoints (P9)
     - -0.059 ns, 1 clk_core endpoint (P18, in one ``make signoff`` from
       an empty build folder); +0.034 ns with the fanout fix (P19, not yet
       in a clean ``make signoff``)
     - second ECO round on wires scaled per corner (P10: +0.109 ns); P12
       rebuilt with the walker's extra gate level at the CRC input; P14's
       clock tree differs from P13's in its last digits, and its worst
       path is another (``u_session.pointer_raw_valid``, +0.025 ns); the
       strict diodes of the second ECO round pushed nets over the fanout
       limit of 8, and ``repair_design`` buffered them off the timing
       (P18: -0.059 ns through ``fanout19545``); antenna diodes set aside
       in ``repair_design`` on such nets, as sign-off counts them as
       capacitance only (83c90a2, P19: +0.034 ns)
   * - Hold, fast corner
     - +0.026 ns (P9)
     - +0.050 ns (P10, P12), +0.053 ns (P13, P14)
     - none needed
   * - Recovery, slow corner
     - +1.207 ns (P10)
     - +0.426 ns (P12), +0.211 ns (P14)
     - none: the fall is the reset net's fanout buffers, a chain of
       ``sg13g2_buf_1`` from ``core_rst_n`` where P10's placer had an
       ``sg13g2_buf_8`` (record P12)
   * - Mutants
     - 23 of 30 (P9)
     - passes (P12); with RTL 3 24 of 30 (P22), 25 of 30 (P24), passes
       (P24 with the bench of f8992d4, 26 of 30)
     - three new bench cases (P10); 26 of 30 after the walker's fix; late
       OFFSET and late OVERFLOW cases (905f7ba); the late release in
       contexts 3 to 6 (f8992d4)
   * - Metal5 grid over the rows
     - none: pdngen stopped with PDN-0179 (P6 to P10)
     - straps in place, IR drop 0.10% (P12)
     - the row straps as a grid of their own, centred on rails of their own
       net (97d5598)
   * - VSS grid, IR drop
     - 74 VSS pins cut off, VSS not in one piece (P22)
     - passes, 0.089% (P24)
     - no row pieces narrower than the gap between the north SRAMs
       (d83c9a1)
   * - DRC
     - 1 NW.b1 at an SRAM corner (P22)
     - clean (P24)
     - rows within 4 um above and below each SRAM removed (654269a)
   * - Capacitance at SRAM outputs
     - 1 pin over: ``A_DOUT[46]`` of the context bank at 64.87 fF, 64 fF
       allowed (P25, first sign-off)
     - passes, electrical 19 of 19 (P25)
     - the electrical stage after the second ECO round buffers each SRAM
       output net over 60 fF on its routed wires, since the flow's limit
       report lists no instance pin (eeed391 to 0cf6c0f; three nets in P25)
