Hand-off views and reset timing of P10 and T11
==============================================

``make handoff`` and ``make reset-timing`` were run on copies of the final
files of run P10 (``tpr_port``) and run T11 (``tpr_top``), pinned to one
CPU with one OpenROAD thread, first at 99b31f2 and then at the commits that
followed it (read-back at cf6d8ea, reset table at a422758, GDS read-back at
c48de5b)::

    taskset -c 14 make handoff reset-timing HANDOFF_CPUS=14 HANDOFF_PORT_RUN=P10 HANDOFF_TOP_RUN=T11

Both targets read the final files through checksum stamps and have no rule
that reaches a flow stage, so a hand-off run never rebuilds a database. A
missing final file stops them at the stamp.

Hand-off files
--------------

Every file was read back before the manifest was written: the abstracts
and timing views against each other (pin for pin, supply pins on the stated
layer), the GDS in KLayout against the abstract's outline, and in each mode
the netlist linked to the views with all three SPEF files and the SDC, with
any warning failing the read. The partition's LEF and Liberty files are hard
links of ``build/tpr_port/views``, the views that T11 was placed and timed
against, and the manifest checks that they are the same files.

.. list-table::
   :header-rows: 1

   * - File
     - ``tpr_port`` (MB)
     - ``tpr_top`` (MB)
   * - ``LEVEL.gds``
     - 60.1
     - 157.4
   * - ``LEVEL.lef``
     - 0.03 (191 pins, 6 obstructions)
     - 0.08 (466 pins, 7 obstructions)
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 0.14 each
     - 0.33 each
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - 9.9, 12.5
     - 15.7, 21.4
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 57.3 each
     - 92.9 each
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - 1.29 each
     - 0.18 each

The partition's supply pins are on TopMetal1 and the top's on TopMetal2.
Read back from the hand-off files alone, the worst slacks equal sign-off's
except the top's fast hold::

    tpr_port func slow: worst setup slack 0.109 ns
    tpr_port func fast: worst hold slack 0.050 ns
    tpr_top func slow: worst setup slack 0.055 ns
    tpr_top func fast: worst hold slack 0.041 ns

Sign-off gave +0.052 ns of fast hold on T11. It extracts the wires afresh,
where the hand-off SPEF is the flow's extraction with sign-off's scaling,
so the 11 ps are taken to come from the extraction; this was not traced.

Times
-----

Each session ran alone on CPU 14, except the top's slow and typical
Liberty sessions, which shared it with short trial runs. The read-back
times are those of the second run, whose shift read-back first took the
SPEF files too.

.. list-table::
   :header-rows: 1

   * - Session
     - ``tpr_port``
     - ``tpr_top``
   * - netlist with supply pins (and the top's LEF)
     - 2.8 s
     - 20.6 s
   * - Liberty, slow, typ, fast (one session each)
     - linked
     - 286 s, 254 s, 268 s
   * - SDC, func and shift
     - 39 s, 46 s
     - 220 s, 197 s
   * - read-back of netlist, SPEF and SDC, func and shift
     - 60 s, 66 s
     - 107 s, 131 s
   * - GDS read-back
     - 4 s
     - 8 s
   * - recovery and removal, slow and fast
     - 40 s, 35 s
     - 251 s, 265 s

The first run took 25 min 38 s for ``make handoff`` and 9 min 52 s for
``make reset-timing``, the second, which reran only the read-back and the
table, 6 min 21 s. The top's Liberty takes half of a full run: about 4.5
minutes a corner for the strip of 190,000 cells with its partitions as
abstracts, at a peak of 0.98 GB. The top's read-back peaks at 1.6 GB.

Recovery and removal
--------------------

``make reset-timing`` times every asynchronously reset flop of both levels
in ``func``, at the slow and fast corners, on the final database with the
corner's SPEF and the committed SDC read as sign-off reads them (clocks
propagated, 5% derates from the SDC). Every kit flop has a RESET_B pin, and
a flop without a reset has it tied high. The report counts those pins as
tied and fails on any other RESET_B that has no check. Its table, also in
``runs/reports/recovery_removal.txt``::

    level     reset                           source               target   clock      flops    recovery slow  removal slow    recovery fast  removal fast
    tpr_port  core reset from the top         core_rst_n           flops    clk_core     173           +1.207        +0.515           +2.431        +0.166
    tpr_port  port request, link_up           link_up              flops    clk_port       2   +4.171 (bound)             -   +6.123 (bound)             -
    tpr_port  chip reset pin                  rst_n                flops    clk_port       6   +4.372 (bound)             -   +6.194 (bound)             -
    tpr_port  session reset                   session_active       flops    clk_port    1370           +2.792        +2.016           +5.904        +0.688
    tpr_port  port request, sleep             sleep                flops    clk_port       2   +3.709 (bound)             -   +5.962 (bound)             -
    tpr_port  chip reset in the port domain   u_reset.chip_sync_n  flops    clk_port     221           +3.539        +1.504           +6.118        +0.522
    tpr_top   core reset, rst_n synchronized  core_sync_n          flops    clk_core    5507           +3.450        +1.033           +6.198        +0.422
    tpr_top   core reset, rst_n synchronized  core_sync_n          u_port0  clk_core       1           +2.817        +3.282           +6.032        +1.195
    tpr_top   core reset, rst_n synchronized  core_sync_n          u_port1  clk_core       1           +3.670        +2.508           +6.340        +0.917
    tpr_top   core reset, rst_n synchronized  core_sync_n          u_port2  clk_core       1           +3.692        +2.482           +6.324        +0.930
    tpr_top   core reset, rst_n synchronized  core_sync_n          u_port3  clk_core       1           +2.906        +3.187           +6.030        +1.194
    tpr_top   chip reset pin                  rst_n                flops    clk_core       2   +3.952 (bound)             -   +6.039 (bound)             -
    tpr_top   chip reset pin                  rst_n                u_port0  clk_p0         1   +3.719 (bound)             -   +6.075 (bound)             -
    tpr_top   chip reset pin                  rst_n                u_port1  clk_p1         1   +4.388 (bound)             -   +6.355 (bound)             -
    tpr_top   chip reset pin                  rst_n                u_port2  clk_p2         1   +4.224 (bound)             -   +6.308 (bound)             -
    tpr_top   chip reset pin                  rst_n                u_port3  clk_p3         1   +3.564 (bound)             -   +6.026 (bound)             -

A bound is the ``set_max_delay -ignore_clock_latency`` of an asynchronous
input, which has no removal check, and a target ``u_portN`` is the pin of
the partition's timing view, checked there by setup and hold. The partition
has 11,532 RESET_B pins, of which 1,770 are timed and 9,762 tied; the top
has 11,994, with 5,517 timed and 6,477 tied.

The worst figures equal sign-off's for both levels (+1.207 ns recovery at
the slow corner and +0.166 ns removal at the fast corner in the partition,
+3.450 ns and +0.422 ns at the top). The partition's core-side flops are the
closest on both checks (``u_record_fifo.select1[6]`` and ``rec_addr[11]``),
because the partition's SDC gives ``core_rst_n`` the north buses' input
delay: at most 4.8 ns and at least 0 ns from the mean clock arrival.

The report was seen to fail on bad inputs:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - a missing fast SPEF, given to the session directly
     - ``missing build/tpr_port/final_fast_missing.spef``, exit 1
   * - the top's fast SPEF read for the partition
     - ``read_spef`` stops on its STA-1650 and STA-1648 warnings, exit 1
   * - the partition's final folder without ``final_fast.spef``, through make
     - the stamp's ``md5sum`` stops the target, exit 2
   * - the table without the partition's fast section
     - ``section tpr_port fast is missing``, exit 1
   * - a slack of ``2.4x31``, a row with 14 fields, a section without its
       closing line, a section without the session reset's row
     - each names the file and line, exit 1

Not checked
-----------

The top's timing views were loaded and compared pin for pin with its LEF,
but their arcs were not compared with flat timing of the top. The top's SDC
sets its input drivers unconditionally, so the view session passes over
``set_driving_cell`` while it reads the SDC, as the partition's session
does through ``SDC_NO_DRIVER``. The hand-off SDC refers its port delays to
the register nearest the mean clock arrival by ``-reference_pin``, so it
reads only against these final netlists. The partition's views are linked
again on every run, since a hard link keeps the views' older date, which
costs nothing.

KLayout ends with exit status 0 when a script raises ``SystemExit`` with a
message, so the GDS read-back exits by number. ``flow/common/gds.py`` stops
that way when an argument is missing, and so cannot fail the GDS stage
then; it was left as it is, because the GDS stages follow its date.

P13 and T14
-----------

Both targets were run again on the final files of P13 and T14, with four
jobs on cores 0 to 5::

    make -j4 handoff reset-timing HANDOFF_CPUS=0-5 HANDOFF_PORT_RUN=P13 HANDOFF_TOP_RUN=T14

They ended in about 11 minutes with every file read back and 24 files in
the manifest, which names commit 18c74e2 with uncommitted changes in the
working tree (the README and run records of this run, no flow file). The
manifest of that run still called the partition's LEF and Liberty files
the views that the top was placed against. T14 was placed on the clock-tree
stage's views and finished on these, so the wording now says so. Every
reset net met recovery and removal at both corners
(``runs/reports/recovery_removal.txt``), the worst being the partition's
``core_rst_n`` at +0.121 ns of removal at the fast corner.

P13 and T15
-----------

Both targets were run on the final files of P13 and T15, after T15's
sign-off had passed its timing checks, with four jobs on cores 5 to 10::

    make -j4 handoff reset-timing HANDOFF_CPUS=5-10

They ended in about 5 minutes with every file read back and 24 files in
the manifest, which names commit e7f73ca with the run records of T15
uncommitted and no run name, since the run variables were left unset. The
partition's LEF is the one abstract that the top was placed, routed and
signed off against (``2518889…``). Every reset net met recovery and
removal at both corners (``runs/reports/recovery_removal.txt``); the top's
core reset reads +3.734 ns of recovery and +0.369 ns of removal, and the
partition's figures are P13's.

P14 and T16
-----------

Both targets were run on the final files of P14 and T16 in the fresh
clone of f3932d3 that ``make signoff`` built them in, while the top's DRC
ran, with four jobs on cores 11 to 14::

    make -j4 handoff reset-timing HANDOFF_CPUS=11-14 HANDOFF_PORT_RUN=P14 HANDOFF_TOP_RUN=T16

They ended in 8 minutes with 24 files in the manifest, which names the runs
P14 and T16 and commit f3932d3, marked dirty: the only change in the clone
was ``runs/signoff.csv``, which the partition's ``--record`` had written.
The partition's LEF is the same file as P13's (``2518889…``). Every reset
net met recovery and removal at both corners
(``runs/reports/recovery_removal_t16.txt``); the top's own flops read
+3.298 ns of recovery and +0.375 ns of removal, and the partition's
``core_rst_n`` +0.211 ns and +0.132 ns.
