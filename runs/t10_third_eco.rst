T10: a third top ECO round, repaired from the extracted report
==============================================================

T9 left slew on 101 pins and capacitance on 7 at the slow corner, three
bank-read registers over their tie cells, setup -0.078 ns, fast hold
-0.039 ns, and clk_core skew of 0.689 ns across the hierarchy. T10 is a
third ECO round on T9's database (``make top-eco3``, scripts of 7151f2f),
timed against P10's views, then finish and GDS with P10's GDS in place.

Causes and fixes
----------------

``repair_design`` judges each net by its own wire estimate, not by the
extracted wires (EST-0027), so it left alone the long nets that the
extracted report showed: bank clock-gate enables 560 um from a
``sg13g2_nor3_2``, bank inputs routed around a bank, bank-read registers
driving 355 fF. The round now reads the violators from
``report_check_types`` on the scaled extracted wires and puts a
``sg13g2_buf_8`` at each such driver pin, taking every load::

    electrical repair: clock net clknet_6_25__leaf_clk_core_regs left to the clock step
    electrical repair: 65 buffers on 66 nets

Banks 1 and 3 hung on one leaf net with four CRC registers 700 um north of
them (0.40 pF). Their clock pins saw 0.50 ns of slew at the fast corner
against the macro's 0.38 ns and were the latest clk_core sinks (3.154 ns).
Banks on a net that also clocks registers now get a ``sg13g2_buf_16`` of
their own beside their pins, fed one stage up::

    bank clock: 2 A_CLK pins moved from clknet_leaf_299_clk_core_regs to bank_clock_1 on clknet_6_46__leaf_clk_core_regs

u_port3's FIFO reader was the earliest clk_core sink (2.465 ns against
2.516 ns for the top's earliest register), so its clk_core pin got a
``sg13g2_buf_2``.

The first try stopped on the round's closing ``check_placement``::

    [WARNING DPL-0005] Overlap check failed (3).
    [ERROR DPL-0033] detailed placement checks failed.

The three registers of T9 and their tie cells were both unchanged in this
round, so both were locked and the legalizer could not part them. The round
now reads ``check_placement``'s report before legalization and leaves every
overlapping cell free. The second try placed 93 cells again and routed 195
nets again. Routing started with 2,575 violations and ended clean, one
antenna round added diodes on 13 nets, and the round took 1 h 33 min.

Sign-off
--------

``signoff run signoff/tpr_top.toml --only`` every check but drc, with P10's
run as the partition's record::

    PASS  placement    3 of 3 items passed, 122 s
    PASS  lvs          11 of 11 items passed, 2115 s
    OPEN  slack        35 of 36 items passed, 706 s
          fail setup/func/slow_1p08V_125C: -0.021138 ns (at least 0), u_checker.id_field[27]$_DFFE_PP_/Q to u_checker.stage2_max_delta[4]$_DFFE_PP_/D; 1 of 25508 endpoints miss
    OPEN  electrical   13 of 19 items passed, 695 s
          fail slew/func/slow_1p08V_125C: 4 pins over; worst u_pool.g_bank[0].u_ram.u_macro/A_DIN[46] 0.8047 ns (at most 0.5952)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PARTIAL tpr_top (not signed off): 24 passed; open: mutants, size, rtl, slack, electrical; not applicable: frozen, rebuilt, faults; not run: drc, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - T9
     - T10
   * - Setup, slow (ns)
     - -0.078 (3 endpoints)
     - -0.021 (1 endpoint)
   * - Hold, fast (ns)
     - -0.039 (1 endpoint)
     - +0.005
   * - Slew over, slow / typical / fast
     - 101 / 49 / 15 pins
     - 4 / 2 / 3 pins
   * - Capacitance over, slow
     - 7 pins
     - none
   * - Placement
     - 3 overlaps
     - legal
   * - Levels
     - open (P9 failed)
     - pass (P10)
   * - IR drop, VDD
     - 0.12%
     - 0.116%
   * - Power with the partitions, workload, typical (mW)
     - 178.2 (T6)
     - 178.1

Not finished or not run
-----------------------

- The DRC of T10 (``--only drc``, partitions as black boxes) was started
  beside the other checks. After 1 h 48 min the kit's main deck (front,
  back and wells) and extra-rule tables 1, 2, 3 and 5 had ended with no
  marker, and tables 0 and 4 were still running; the run has no verdict.
- The remaining slew misses are bank data inputs. A_DIN[46] of banks 0 and
  2 was over before the round too (0.74 ns), got a buffer at its driver and
  still misses (0.80 ns), so its fault is the wire from there to the pins
  and the buffer belongs near the pins. A_DIN[43] of banks 1 and 3 was not
  over before the round. Bank 4's clock pin was at its fast-corner limit
  before the round (0.38 ns) and was not rebuffered, since its net clocks
  no register. These need a fourth round.
- Flat timing across the hierarchy (``make flat-timing clock-tree
  FLAT=build/flat_t10``, T10 with P10) gives the sign-off's figures:
  setup -0.021 ns at clk_core, +0.117 ns at the port clocks, hold and both
  shift corners pass. The clock-tree check fails: clk_core skew 0.687 ns
  (2.516 ns at ``port_count_flat[1551]`` to 3.203 ns at bank 3's A_CLK).
  The new bank clock buffer sits at the far end of a 700 um wire from its
  source net, so bank 3 came 0.05 ns later rather than earlier, and
  u_port3's sinks moved from 2.465 to 2.737 ns at the earliest, further than
  the buffer's own delay.
- The RTL comparison, the cell count and the mutants are open as on T9.
