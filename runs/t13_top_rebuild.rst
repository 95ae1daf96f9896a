T13: the top from synthesis on the present RTL and P12's views
=============================================================

T13 is the first top run on the present RTL against the signed-off
partition (P12's views, each corner written in a session of its own). It
starts from synthesis with the shared stage scripts, the clock-tree and
repair edits of the ECO rounds, and the edge diodes. Two false starts came
first, and each changed the floorplan.

T13a: a strip wider than the outline of freeze
----------------------------------------------

The floorplan derives the top region's width from the synthesized cell
area at 52% utilization. The read select in kit cells and the RTL fixes
since freeze grew the area, so T13a's strip came out 8,135.04 um wide::

    strip                  8135.04 x 1534.68 um (5.30:1)
    top region             2407.68 x 1534.68 um, x 2863.68 to 5271.36
      width for cells      2401.00 um

That is 12,484,676 um2 of die against the goal of 12,456,700 um2 at the
outline of freeze, so the goals check would have failed however the run
ended. The strip's width at freeze (8,116.80 um) is now a setting, and the
top region takes the widest width that keeps the strip within it. The top's
utilization at floorplan rises from 51.8% to 52.4%, inside the 2% that the
floorplan check allows.

T13a ran on to detailed routing before this was seen. Its global route had
no overflow, but clk_core read -1.014 ns there against -0.097 ns on
placement estimates after repair. The worst 16 endpoints were all
``u_engine.item_need`` and ``item_bad``, from ``stage_data[17]``. A probe
on the repaired database, routed globally again, showed the cause. The
placer had put part of the engine's logic and its write-data registers in
the northern bank group's pin channel (x 3,319 to 3,389 um, y 652 to
671 um, in the western column's part), because the banks' input pins face
that channel. A bank blocks Metal1 to Metal4, so a net from there to the
logic part north of the upper bank row leaves through the channel's mouth::

    net _002660_, _170996_/Y (sg13g2_nand4_1) at (3322, 671) to
    _170998_/B at (3314, 902)
      placement estimate   wire 0.041 pF
      global route         wire 0.155 pF, guides east along the channel
                           to x 3,600 um and back

The plan gives the pin channel to the read registers and the read select
only. The floorplan already placed the read registers by script; it now
places each column's 64 word selects too, in the middle rows of that
column's part of the channel under their two registers, locks them, and
soft-blocks the rest of each part. Buffers may still be legalized there.
T13a was stopped in detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Strip (um)
     - Utilization
     - Hold buffers at repair
     - clk_core after repair (estimates)
     - clk_core at global route
     - Overflow
   * - T12b (P10's views)
     - 8,125.92
     - 51.9%
     - 1,221
     - -0.048
     - -0.543
     - 1
   * - T13a (P12's views)
     - 8,135.04
     - 51.8%
     - 555
     - -0.097
     - -1.014
     - 0

T13: the outline of freeze and the channels kept clear
------------------------------------------------------

T13 ran from the floorplan with both changes (542b268, cad18fa). The
floorplan report::

    strip                  8116.80 x 1534.68 um (5.29:1)
    top region             2389.44 x 1534.68 um, x 2863.68 to 5253.12
      width for cells      2401.00 um
      strip at most        8116.80 um
    read registers             512 placed under the bank pins
    word selects               256 placed between them
    utilization               52.4 %

With the engine's logic out of the channels, global route read clk_core
-0.369 ns instead of -1.014 ns, and hold at the slow corner -0.036 ns
instead of -0.326 ns, still with no overflow. Repair itself reported
clk_core -0.256 ns on placement estimates, a little worse than T13a, and
inserted 1,029 hold buffers. Repair runs with scan_en and test_mode free,
so it also timed ``rst_n`` through the test-mode reset select into the
settings registers (-0.285 ns against the 7.5 ns bound); in ``func`` that
select is held by case analysis, and global route, which reads ``func``,
gives the group +3.073 ns.

Detailed routing took 1 h 13 min on 10 threads and ended with no
violation (28,898 after the first pass, 4,292 after the third, as in T11).
Extracted, the routed database reads clk_core -1.483 ns over 104
endpoints, hold +0.034 ns at the slow corner, and every other group met::

    Startpoint: did_write_index[3]$_DFF_P_
    Endpoint: sts_tdata[7]$_DFFE_PP_
         6    0.232    1.457    1.252    8.454 ^ place30089/X (sg13g2_buf_1)
         1    0.195    1.231    1.002   11.534 ^ place29740/X (sg13g2_buf_1)
                                        -1.483   slack (VIOLATED)

The worst paths (the status read of the Data ID table, the checker's
maximum-delta compare) run through chains of ``sg13g2_buf_1`` that the
placement and repair stages inserted on long nets. Each drives 100 to
230 fF on its extracted wire, where the placement estimate saw far less,
so repair on estimates never sized them up. Global route read the same
design at -0.369 ns, so its estimate, too, was 1.1 ns short of the
extraction here.

Sign-off checks on the routed database
--------------------------------------

While the ECO round ran, the routed database was finished into a folder of
its own and given sign-off's layout checks (``--only
drc,lvs,antenna,routing``, from a second checkout whose ``build/`` held
that database and the partition's files)::

    PASS  routing      6 of 6 items passed, 2335 s
    ERROR lvs          11 of 12 items passed, 1929 s
            error inside/tpr_port: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    FAIL  antenna      0 of 1 items passed, 167 s
            fail nets: 32 nets break an antenna rule: _020623_ on Metal4 at u_pool.g_group[0].data[51]$_DFF_P_/D (ratio 286.06, at most 200.00), ...

The LVS item that failed asks for the partition's own sign-off run, which
the second checkout did not hold (P12's run is in the main one). The 32
antenna nets are the detailed router's: most end at the group registers'
inputs, on Metal4 wires from the word selects out of the channel. They are
what the ECO round's antenna rounds repair. DRC was still running at the
end of the session and is not recorded.

ECO round
---------

The round read the routed database's extraction, repaired on it, and
routed again::

    [INFO RSZ-0051] Resized 145 instances: 145 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 371 hold buffers.
    worst slack max 0.155
    worst slack min 0.080

These slacks are the repair's own, on the extracted wires with new nets
estimated. Four capacitance misses were left, up to 0.06 pF, one of them at
a word select's output (``u_pool.g_group[1].u_east.g_bit[51].u_cell/X``):
the word selects are locked, so repair may buffer their nets but not size
them. The round's detailed route took 30 minutes, and its antenna rounds
found 40 nets, then 4, then 2, each needing another detailed route of 25 to
35 minutes on the whole strip. That, not the repair, is what made the round
take over two hours.

Strict antenna deck
-------------------

``make strict-antenna`` first failed on the routed database's GDS without
judging it, because the deck wrote no report: it resolves a relative report
path against the GDS's folder. The script now passes absolute paths (commit
d800ff8), and the second run read the GDS in 58 minutes
(``runs/reports/strict_antenna_t13_routed.txt``)::

    gates marked          95
    over 200              95
    over 220              67
    largest ratio         659.9
    strict antenna: FAIL: 67 gates over a ratio of 220

This is the routed database before the ECO round's antenna rounds, with
the 790 edge diodes in place. It is worse than T11's GDS (30 over 220,
largest 704.9), so the edge diodes have not cleared the class. The largest
marks lie in the northern pin channel's western part at y 674 um (x 3,347
to 3,370 um), where the word selects stand, and at the logic part's lower
edge (x 2,986 and 4,028 um, y 890 to 898 um). They were not traced to their
nets in this session.

After three antenna rounds one net was left over the ratio (``net31935``
at ``_102652_/A``, 278 against 200). The finish stage's extraction of the
ECO'd database, at the slow corner::

    group                wns_ns       tns_ns    failing  endpoints
    asynchronous          3.572        0.000          0       5507
    path delay            2.850        0.000          0        147
    clk_core             -0.082       -0.471          9      25330
    worst slack min 0.242

All nine failing endpoints start at ``u_counters.flushed_add[2]``. The
second ECO round, which ``make`` runs by default, was not run for lack of
time, and neither was a full sign-off run on this database.

.. list-table::
   :header-rows: 1

   * - T13
     - clk_core WNS (ns)
     - TNS (ns)
     - Hold, slow (ns)
     - Sign-off antenna nets
   * - after repair (placement estimates)
     - -0.256
     - -2.478
     - 
     - 
   * - global route (estimates)
     - -0.369
     - -4.317
     - -0.036
     - 
   * - routed, extracted
     - -1.483
     - -42.265
     - +0.034
     - 32
   * - ECO round 1, extracted
     - -0.082
     - -0.471
     - +0.242
     - 1 (flow's check)

Sign-off's timing checks on the ECO'd database
----------------------------------------------

``signoff run signoff/tpr_top.toml --only
lock,corners,parasitics,slack,electrical,clocks,placement,goals`` was started
on the finished database; the lines below had been printed when the session
ended (clocks and goals had not)::

    PASS  placement    3 of 3 items passed, 34 s
    PASS  parasitics   3 of 3 items passed, 443 s
    FAIL  electrical   13 of 19 items passed, 443 s
            fail slew/func/slow_1p08V_125C: 5 pins over; worst u_pool.g_bank[4].u_ram.u_macro/A_DIN[40] 1.111 ns (at most 0.5952), ...
    FAIL  slack        35 of 36 items passed, 445 s
            fail setup/func/slow_1p08V_125C: -0.082407 ns (at least 0), u_counters.flushed_add[2]$_DFF_P_/Q to port_count_flat[799]$_DFF_PN0_/D; 9 of 25520 endpoints miss, by 0.4706 ns in all
    PASS  corners      12 of 12 items passed, 445 s

Sign-off's setup slack equals the finish report's to the picosecond, and
hold is met in both modes at all three corners. The slew misses are on the
write data into the banks, a class that T11 had closed with ECO far-load
buffering; the second ECO round is where they would be repaired.
