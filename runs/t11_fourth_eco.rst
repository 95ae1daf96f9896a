T11: a fourth top ECO round, aimed at the clock tree
====================================================

T10 missed setup by 0.021 ns on one endpoint, left four bank data pins over
their slew limit and bank 4's clock pin at its fast-corner limit, and its
clk_core skew across the hierarchy was 0.687 ns against 0.6 ns. T11 is a
fourth ECO round on T10's database (``make top-eco4``, scripts of 1fcd1c6),
timed against P10's views, then finish and GDS with P10's GDS in place.

Causes and fixes
----------------

The one setup miss ran through ``hold44517``, a ``sg13g2_dlygate4sd3_1`` of
0.69 ns at the slow corner, yet the shortest path through that cell had
0.50 ns of hold slack at the fast corner. The round now looks at every path
within the setup margin and swaps each delay cell on it for a
``sg13g2_buf_2`` when the cell's hold slack exceeds the hold margin by more
than the largest delay cell's fast-corner delay (0.35 ns)::

    delay cell hold44517 replaced by sg13g2_buf_2, hold slack 0.597 ns
    delay cells replaced: 5

The skew came from both ends of the tree. T10 had put bank_clock_1 beside
banks 1 and 3, 765 um from the driver of its input net, so that driver and
the long wire fed the buffer's input slowly and the two banks were the
latest sinks (3.203 ns, against 3.110 ns for the latest register). A bank
clock buffer that far from its feed is now moved beside the feed, and a
bank whose clock pin is over its limit (bank 4 at the fast corner) gets its
own buffer there too::

    bank clock: bank_clock_1 moved 765 um to beside clkbuf_6_46__f_clk_core_regs
    bank clock: 1 A_CLK pins moved from clknet_6_25__leaf_clk_core_regs to bank_clock_2 on clknet_4_6_0_clk_core_regs

At the early end, the registers behind two port counters, three checker
entries and one message-queue row were 0.50 to 0.59 ns before the latest
register. A clock gate whose registers all lie more than 0.5 ns before the
latest register gets a ``sg13g2_buf_2`` on its output, provided that its
registers have 0.12 ns of setup slack at Q and of hold slack at every data
input. A first try with 0.3 ns of required slack kept all seven gates (their
registers had 0.15 to 0.18 ns of hold slack at the fast corner) and was
stopped before routing. The second try delayed them::

    gated clocks: latest register clock 3.110 ns, gates earlier than 2.610 ns delayed
    gated clocks: u_counters.g_port[3].g_count[6].u_gate.u_cell delayed, earliest register 2.516 ns, 32 registers

A_DIN[46] of banks 0 and 2 had a buffer beside its driver from T10 and
still missed, 442 um away. When a net's loads lie over 200 um from its
driver, the electrical buffer now goes to the loads' centre::

    electrical repair: electrical_27_net44783 buffered at its loads, 442 um from the driver
    electrical repair: net37701 buffered at its loads, 244 um from the driver

Routing started with 958 violations and ended clean, no antenna round was
needed, and the round took 1 h 01 min. The finish stage then wrote the
final views but make kept their old dates and streamed no GDS, because
their rule had no recipe. It now has one, so a single run streams the GDS
again (8d25f37).

Sign-off
--------

A full ``signoff run signoff/tpr_top.toml --record`` (both modes, three
corners, every check) at 8d25f37, with P10's run as the partition's record::

    PASS  electrical   19 of 19 items passed, 770 s
    PASS  slack        36 of 36 items passed, 773 s
    PASS  lvs          11 of 11 items passed, 2133 s
    PASS  drc          3 of 3 items passed, 8183 s
    OPEN  rtl          4 of 6 items passed, 2784 s
          fail outputs: 1 of 177 outputs differ from the RTL: sts_tdata[63]
          fail registers: 11 of 12025 registers' next states differ from the RTL: u_engine.group_count[1][0], ...
    OPEN  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)
    SIGNOFF OPEN tpr_top (not signed off): 27 passed; open: mutants, size, rtl; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - T10
     - T11
   * - Setup, slow (ns)
     - -0.021 (1 endpoint)
     - +0.055 (next_block[4])
   * - Hold, fast (ns)
     - +0.005
     - +0.052
   * - Recovery, slow / removal, fast (ns)
     - pass
     - +3.450 / +0.422
   * - Slew over, slow / typical / fast
     - 4 / 2 / 3 pins
     - none (worst slack +0.003 ns at bank 1's A_DIN[18], slow)
   * - clk_core skew across the hierarchy (own script, ns)
     - 0.687
     - 0.512 (2.598 to 3.110)
   * - Flat setup, clk_core, slow (own script, ns)
     - -0.021
     - +0.055
   * - Flat hold, fast (own script, ns)
     - pass
     - +0.053 clk_core, +0.050 port clocks
   * - DRC, partitions as black boxes
     - not finished
     - clean (2 h 16 min)
   * - IR drop, VDD / power, workload, typical
     - 0.116% / 178.1 mW
     - 0.116% / 178.1 mW

Flat timing (``make flat-timing clock-tree FLAT=build/flat_t11``, T11 with
P10) agrees with the sign-off: func slow +0.055 ns at clk_core and
+0.117 ns at the port clocks, func fast hold +0.053 ns, and both shift
corners pass. The clock-tree check passes with clk_core at 0.512 ns of skew
and 3.110 ns of insertion delay, and the port clocks at 0.306 ns and
2.286 ns. The scan shift simulation (38 chains, 58,114 flops) and the
four-state reset simulation pass on T11's and P10's netlists.

Not finished or not run
-----------------------

- The RTL comparison, the cell count (49,024 against 45,000) and the
  mutants (24 of 30) are open as on T10. The first two need a new synthesis
  of the top, and the six surviving mutants show nothing at the ports within
  a bench run.
- The stricter copy of the kit's antenna deck from ``signoff help closing``
  (section ihp-sg13g2), which gives no credit for a diode that only a higher
  metal joins, was run on T10's and on T11's GDS. Both marked the same 49
  gates over the ratio of 200 (cumulative ratios 201 to 705, 30 of them over
  220). Most lie at the core-side pins of u_port0 and u_port3 (x about 1,400
  and 6,700 um), the rest beside banks 0 and 2, at the north edge and at
  u_port0's north-west corner. Sign-off's antenna check does not see them,
  and no diodes were added for them.
