# Morlaix-TPR

Morlaix-TPR reassembles SOME/IP-TP messages from the four 1000BASE-T1 receive
ports of a zonal switch and checks each finished message with AUTOSAR E2E
Profile 4 before handing it to the switch core on a 64-bit AXI4-Stream. It is
built in IHP SG13G2 as four hardened `tpr_port` partitions, one per port
clock, and the `tpr_top` level with the shared buffer pool (eight 512 x 64
banks), the readout with the E2E checker and the configuration logic. The
core clock is 120 MHz; the four port clocks are 125 MHz and stop and restart
independently.

![Routed strip, run T15](doc/images/tpr_top_routed.png)

The routed strip of run T15: the four partitions as abstracts (grey), the
eight pool banks (yellow) in two groups in the middle, and the top's cells
(blue) in the top region, in the bank pin channels and along the band
above the partitions. The routed partition of run P22, with its banks and
the Metal5 row straps, is in `doc/images/tpr_port_routed.png`.

## Status

The design is not signed off at its present RTL. Three faults were mended
after the last signed-off layouts (record `runs/rtl3_late_segments_settings_readout.rst`,
review rows R21 to R23): a segment that the sequencer cannot decide while
the core holds the grant off is now dropped and counted with its session
released, the port settings are never taken from the bus unqualified near
the edge that releases the session reset, and the readout gives one beat
per cycle. The partition's and the top's timing views now carry the 5% OCV
on their setup and hold arcs (34ae399). Each mend has a test that failed
before it: `make port-bench` (the partition alone, new) and the bench's
`queue` run. These changes need one new layout of both levels, which has
not yet been signed off.

That layout was started as `make signoff` from a clean checkout, and three
attempts stopped on causes that the new RTL brought (record
`runs/p20_p22_new_layout.rst`): the partition's floorplan utilization
(55.01%, so the SRAM halo is 6 um at 61d1d18), a -1.475 ns setup path
through the late-segment counts at global route (mended at 9af9593), and
the top's scan stage, which cannot put 12,056 registers into six chains
of 2,000 (a seventh chain at bdb3e20). The partition of the third attempt (P22, 9af9593) closed timing
(sign-off `slack` +0.095 ns, hold +0.050 ns) and passed 24 sign-off checks,
LVS, gate-level runs and equivalence among them, but failed `grid` and `ir`
(8 um of rows left between the two north SRAMs, whose rails no strap
reached), `crossings` (an entry that named the request flop's old
hierarchy), DRC (one NW.b1 marker at an SRAM corner) and `mutants` (24 of
30); d83c9a1, 654269a and 905f7ba address each. The top, routed again on
P22's views (T22), ended global routing with 1,479 overflows at the south
edge, against none in T16, and was stopped; the cause is not traced.
A fourth partition run (P23, d83c9a1, without the corner halo of
654269a) stopped in its second ECO round: `repair_design` after hold
repair failed to build a net's tree from the incremental global routes
(RSZ-0074). Keeping diode-carrying nets dont-touch instead of taking their
diodes off (7ff737f) did not change it, so that change was reverted
(07faaad) and the stop is open.

The last invocation that gave SIGNOFF PASS at both levels is still the one
at f3932d3 (P14 and T16, with flat timing and the strict antenna deck
failing), on the RTL before these mends; the figures in the table come
from it unless a row names another run. The signed-off release remains
release 1.0 (P13 and T15), on which every own check passed.

- **SIGNOFF PASS tpr_port** (run P14): 28 checks. Its `lock` item was not
  applicable in that run, because the locked limits did not lie beside the
  clone; run on the same clone afterwards with them in place, it passed.
- **SIGNOFF PASS tpr_top** (run T16): 30 checks, `lock` among them, DRC
  with the kit's extra rules included (5,154 s).
- **Release 1.0** is unchanged: the design at e7f73ca with databases P13
  and T15, which `signoff run --release` passed on both levels
  (`runs/reports/release_1.0.txt`). P14 and T16 are rebuilds at f3932d3,
  whose only change to the flow is the thread counts; no release run was
  made on them.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Lowest port rate without loss (`bench_port_mbps`) | >= 1000 Mb/s | 1003 | bench `workload` in the sign-off of both levels, P14 and T16 at f3932d3 |
| First word after a port clock returns (`bench_max_restart_cycles`) | <= 6 | 5 (36 restarts, table in `doc/restart_results.rst`) | bench `restart`, both levels, P14 and T16 at f3932d3 |
| Lost messages on running ports (`bench_max_lost_messages`) | 0 | 0 | all twelve bench runs, P14 and T16 at f3932d3 |
| Line and branch coverage of the RTL | 90% | partition 98.6%, 98.0% | P14's sign-off, f3932d3 |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | partition 26 of 30, 20 of 20; top passes. New RTL: partition **24 of 30** (P22); top **25 of 30**, control 18 of 20 (`make ci` at bdb3e20) | P14, T16, f3932d3; P22 at 9af9593 |
| Partition setup, hold (sign-off) | >= 0 | +0.025 ns (slow), +0.053 ns (fast hold). P18: **-0.059 ns**, hold +0.053 ns; P19 with the fanout fix: +0.034 ns, hold +0.051 ns (not a clean `make signoff`). New RTL, P22: +0.095 ns, hold +0.050 ns | P14; P18 at d0f49f8; P19 at 83c90a2; P22 at 9af9593 |
| Partition recovery, removal (sign-off) | >= 0 | +0.211 ns recovery (slow), +0.132 ns removal (fast) | P14 |
| Partition static IR drop | 1.5% | 0.097% (1.16 mV), with the Metal5 row straps. P22: **VSS not in one piece** (cells between the north SRAMs) | P14; P22 |
| Partition routing, LVS, DRC, antennas | clean | clean (routing, LVS 12 of 12, DRC, antennas). P22: routing, LVS, antennas clean, DRC **1 NW.b1** | P14; P22 |
| Partition utilization at floorplan | 53% | 53.9%; with RTL 3, 54.95% on the same outline (6 um SRAM halo) | P9 outline, kept by P14; P23 at d83c9a1 |
| Partition die area (goal) | <= 1,946,300 um2 | 1,946,286 um2 | outline at freeze |
| Top global-route overflow | 0 | 0 (T6: 194). T22 on P22's views: **1,479** | T16; T22 at bdb3e20 |
| Top router violations after detailed routing and each ECO round | 0 | 0 | T16 |
| Top setup, hold on the routed database, before the ECO rounds (flow's extraction) | >= 0 | clk_core -0.736 ns (214 endpoints), hold -0.076 ns (slow) | T16 |
| Top setup, hold (sign-off) | >= 0 | +0.102 ns (func, slow), +0.049 ns (fast); T18: +0.147 ns, +0.049 ns | T16, f3932d3; T18 at d0f49f8 |
| Top recovery, removal (sign-off items; `make reset-timing`) | >= 0 | +3.298 ns recovery (slow), +0.375 ns removal (fast) at the top's own flops, every reset net met; table in `runs/reports/recovery_removal_t16.txt` (T15's in `recovery_removal.txt`) | T16 |
| Top slew, capacitance, fanout (sign-off) | clean | clean (electrical 19 of 19) | T16 |
| Top static IR drop (sign-off) | 1.5% | 0.08% VDD (0.98 mV), 0.09% VSS (1.10 mV) | T16 |
| Top power, sustained workload, typical corner (sign-off) | figure | 181.1 mW with the four partitions | T16 |
| Top RTL comparison, equivalence (sign-off) | clean | rtl 7 of 7, equiv 6 of 6 | T16 |
| Top routing, LVS, antennas, macros (sign-off) | clean | routing 6 of 6, LVS 11 of 11, antenna 1 of 1, macros 11 of 11 | T16 |
| Top DRC (sign-off) | clean | clean: 3 of 3 items with the extra rules (sign-off); 3 of 3 at release 1.0 on T15 (main rules) | T16 |
| Top utilization at floorplan | 52% | 52.4% (outline of freeze kept) | T16 |
| Top die area (goal) | <= 12,456,700 um2 | 12,456,691 um2 | T16 |
| Top cells (planned 102,400) | <= 153,600 | 48,969 without buffers and ties at synthesis | T16 |
| Flat timing across the hierarchy (own script) | >= 0 | **missed** in `func` at the slow corner: -0.059 ns at `u_record_fifo.head[43]` in the partitions (4 endpoints), P18's own miss; `func` fast and `shift` met, hold +0.051 ns (fast, `port_count_flat[224]`), walker inputs +0.111 ns. T16 with P14: -0.039 ns at the walker inputs. T17 with P15: met, +0.030 ns (not a clean `make signoff`) | T18 with P18 at d0f49f8; T16 at f3932d3; T17 at ffa5f36 |
| Skew and insertion across the hierarchy (own script) | 0.6 ns, 4.6 ns | clk_core 0.548 ns of skew, 2.473 to 3.022 ns of insertion (13,066 sinks); port clocks 0.351 ns, up to 2.254 ns. T18 with P18: 0.545 ns, 2.477 to 3.023 ns; 0.331 ns, up to 2.253 ns | T16 with P14; T18 at d0f49f8 |
| Scan shift through every chain, four-state reset (own scripts) | pass | pass at both levels (top: 38 chains, 58,134 flops, 2,584 shift cycles); the top now has 39 chains, not yet simulated | P14, T16, in `make signoff` |
| Strict antenna deck, ratio over 220 (own check) | 0 | **2** (largest 228.6, inside the partitions' bitmap bank; 4 gates over 200), with the 44 strict diodes of the second ECO round; the routed GDS before the ECO rounds: 61 (largest 571.7). T15 with P13: 0 (largest 204.4). The partition's own final GDS after the fix: 0 (largest 200.6, P17, 4 threads in a separate clone) | T16, in `make signoff`; P17 at 1792f12 |

The die outline at freeze: a strip of 8,116.80 x 1,534.68 um (12.46 mm2,
5.29:1), with partitions of 1,395.36 x 1,394.82 um (53.9%, run P9), a top
region of 2,389.44 x 1,534.68 um (51.9%, run T6) and channels of 36.48 um
between partitions. The burn-down by class, with each fix and its run, is in
`runs/burn_down.rst`; the run table and records are in `runs/`.

### RTL freeze

The RTL is frozen at 94f1d83. From here on every RTL change needs a reason
from a report, a review or a failing test, recorded in its commit and in
`runs/`. The changes since, each with the report that asked for it:

- allocation written as a term of its own and completion taken from a
  register at COMMIT: P8's global route missed setup by 1.11 ns on the CAM
  gates and row-valid clears, all from `unit_end` (record P8 and P9; a bound
  assertion in `make reset-check` checks the registered completion).
- a count of ignored frames waiting for their EVENT 12 (up to 31) in place
  of one flag: counter 12 undercounted, found by a probe and shown by a new
  section of the bench's `drops` run, which failed on all four ports (record
  `runs/rtl1_ignored_count.rst`).
- `u_engine.group_count` packed, and only the address and data of a status
  beat registered (bits 63:48 driven as constants): the top's `rtl` item
  failed on 11 registers and `sts_tdata[63]` in runs T6 to T11, because
  synthesis named the unpacked array's bits otherwise and tied the
  constant-loaded bit 63 (record R1; `rtl` passes on the new synthesized
  netlist, the layout is still T11's).
- the walker's tag CRCs restarted at the first key word instead of at the
  start of frame: a 16-word segment followed without a gap lost its tags
  before its decision (a second context for a new session, `NOCONTEXT` for
  an open one), shown by a new section of the bench's `bitmap` run, which
  failed on all four ports (record `runs/rtl2_walker_tags.rst`, review row
  R20).
- each bank group's 4:1 read select split into a 2:1 select of each bank
  column's pair, in kit cells behind `tpr_word_select`, then 2:1: run T6's
  global route left 154 of its 194 overflows at the west mouth of the
  northern pin channel, where 128 read bits left it (T12: 1 overflow; record
  `runs/t12_top_rebuild_trial.rst`).

The changes of the pass before the freeze, each with the report that asked
for it:

- the DESC rule past the message end, the 128-entry message queue and the
  `session_active` qualification: the second reading of the plan (review rows
  R11 to R13);
- no payload record past a segment's last unit: a bench probe (R14);
- the write FIFO's staging register, its select copies and fetch + 1 in a
  register: clock-gating and clk_core misses of runs P3 and P4;
- the port-down levels synchronized one by one: crossings in run P6;
- the core reset following `rst_n` in test mode: the scan shift simulation of
  the top.

### Closed

- On the RTL before the mends of record RTL 3, one `make signoff` from an
  empty build folder, at the Makefile's pinned thread counts, gave SIGNOFF
  PASS at both levels (P14 and T16 at
  f3932d3), with every own check but flat timing and the strict antenna
  deck passing.
- The partition was signed off on the RTL before RTL 3: SIGNOFF PASS
  tpr_port in run P13, again inside `make signoff` at e7f73ca and in `signoff run
  --release` at e7f73ca, with the Metal5 row straps (IR drop 0.097%).
- The top's `macros` miss of T14 is fixed at its cause: both of the
  partition's abstracts obstruct its whole outline and are one file, and
  T15 passes `macros` 11 of 11.
- The top was signed off on the RTL before RTL 3: SIGNOFF PASS tpr_top in
  `make signoff` at e7f73ca (run T15), slack in both modes at all three corners, electrical,
  IR drop, RTL comparison, equivalence, LVS, DRC with the extra rules,
  routing, antennas, macros and mutants among its 30 checks.
- Both levels synthesize at full size with all 20 SRAMs, inside the locked
  planned sizes and the die-area goals at the outline of freeze.
- The twelve testbench runs pass with the three locked bench goals met,
  including the directed cases of the plan reviews, the counter 12 and
  shortest-segment cases, the reset tests of `runs/reset_tests.rst` and the
  restart runs tabled in `doc/restart_results.rst` (`make restart-table`).
- Coverage meets its bar at both levels (the top's in `make ci` at
  bdb3e20, 3 of 3 items). The top's control-logic mutants pass (18 of 20);
  its draw over all modules misses by one (see Open).
- `make port-bench` drives one partition alone, with the core side played
  by the bench: held-off grants (`grant_gap`, `grant_gap_long`) and a
  skewed settings bus at each edge of a wake (`settings_skew`,
  `settings_sweep`), five tests in all.
- Both Murphi models pass (`make model`), and each fails on a wrong variant.
- `make reset-check` binds the session-reset, commit and bitmap-forwarding
  checkers into every partition over all twelve runs.
- The top's ECO rounds size up slow drivers on near-critical paths and make
  no pin swaps, so T15's three rounds took 1 h 30 min and left no setup,
  hold or electrical line in the flow's finish report.
- The top's global-route overflow at the bank pin channels is 0 (T6: 194),
  and every routing pass ends with no router violation inside the outline
  of freeze.
- The project's own checks pass inside `make signoff` on P13 and T15: flat
  timing in both modes at both corners, the clock trees across the
  hierarchy (clk_core skew 0.546 ns), scan shift through every chain, the
  four-state reset simulation and the strict antenna deck (none over 220).
  On P14 and T16 all but flat timing and the strict antenna deck pass
  (clk_core skew 0.548 ns).
- `make handoff` built GDS, LEF, Liberty per corner, netlists, SPEF per
  corner and SDC per mode of both levels from P13 and T15, and again from
  P14 and T16, each with a manifest,
  and `make reset-timing` tables recovery and removal per reset net at both
  corners (`runs/reports/recovery_removal.txt`: every net met).
- The integration notes (`doc/integration.rst`) and the interface's table of
  meeting requests are written.

### Open

- One new layout of both levels with the mends of RTL 3 and the OCV views,
  signed off by one `make signoff` from a clean checkout at 3a1e136 or
  later. A whole run takes longer than the six hours that a session gives
  a run (record P18 and T18), so it needs a build folder that survives
  between sessions or a shorter top ECO. The top's ECO now repairs setup
  in `func` alone (d721183), which has not yet run in a full top ECO. Two
  stops stand in the way, below.
- P23's second partition ECO round stops with RSZ-0074 in the
  `repair_design` after hold repair, on net `_13022_` (a nand2 driving two
  gates at about (407, 998) um, no diode), also with pin swaps turned off;
  the first round's database already carries guides that miss pins
  (GRT-0304). Not traced further. P22's rounds, on the same scripts, ran
  through.
- T22, the top on P22's views, ended global routing with 1,479 overflows
  (T16: 0), nearly all in gcells of no capacity at y below 150 um, over
  the 18 um strip under the partitions and their obstructed southern part.
  Not traced.
- P22's sign-off misses (`signoff/pending`, keyed by item): `grid` and `ir`
  on VSS, `crossings` on the request flop's name, DRC NW.b1 at an SRAM
  corner and `mutants` 24 of 30. The fixes (d83c9a1, 654269a, 905f7ba) are
  in no signed-off layout yet.
- The top's mutant draw over all modules (`tpr_top:mutants:all`): 25 of 30
  caught against 85%. Survivor 13 is a flip on the walker's ignore path
  that no reader sees any more, since a pending header is dropped as late
  at word 5 of the next frame; 3 needs 65,536 events of one counter; 5 and
  15 are flops without reset whose inputs the reset clears while the clock
  runs; 17 is one counter's gate clock inverted. No test catches them yet.
- Weaknesses of RTL 3 (record RTL 3): the settings argument leaves 0.5 ns
  of the port cycle plus the shortest bus path for the toggle
  synchronizer's setup and its skew to the register, which is not
  measured; a session reset clears late EVENTs still waiting, as it clears
  the waiting EVENT 12s; the partition bench is not part of the sign-off
  bench, so sign-off's mutants and coverage do not see it.
- Flat timing (`flat_timing`): T18 with P18 fails `func` at the slow corner
  only on that partition path (-0.059 ns, 4 endpoints). The walker inputs
  of T16's miss now pass (+0.111 ns), so the MAC input relief holds in a
  clean build.
- The strict antenna deck (`strict_antenna`): its run on T18's final GDS
  did not finish inside the session. T16 had 2 gates over 220 inside the
  partitions' bitmap bank; P19's final partition GDS has no gate marked,
  and T18's routed GDS had 59 over 220 before the strict diodes of its
  second ECO round (43 diodes).
- The partition's first ECO round finds hold misses on all 39 MAC input
  registers after routing and adds 53 delay cells, so a direct input can
  end with 0.46 ns of hold slack at the fast corner (P14). Its setup there
  still passes (+0.11 ns at the least).
- Each top ECO round named `u_port3/core_rst_n` as its worst endpoint
  (-0.249, -0.226 and -0.223 ns in T16), on a path from `rst_n` through
  the core reset's test-mode multiplexer that exists in neither mode, and
  the rounds took 2 h 24 min on 6 threads in T16 and 2 h 57 min in T18.
  The ECO now repairs setup with `scan_en` and `test_mode` at 0 and hold
  with them free (d721183); its effect on the rounds' time is not yet
  measured.
- The partition's setup margin is +0.025 ns in P14, against +0.094 ns in
  P13 on the same scripts; the clock trees differ in their last digits.
- The repair stage's estimates are no guide to the top's extracted slack:
  T14 read -0.829 ns at global route and -0.676 ns extracted, T15 and T16
  -0.827 ns and -0.736 ns. Each ECO round's own estimate also reads 0.1 ns better
  than the next extraction (T15: -0.085 ns against -0.199 ns after the
  first round), which is why the top needs three.
- The word selects are locked where the floorplan places them, so repair
  can buffer their outputs but not size them.
- The top's repair inserted 1,335 hold buffers in T14 to T16 (1,029 in
  T13, 528 in T6); the differences are not traced.
- The bitmap's forwarding path is never taken from the ports: the
  controller's DRAIN puts the next command's first read at least 3 cycles
  after a commit's last read, and forwarding needs 1 (specification, section
  Offset check and bitmap; review row R19). `make reset-check` shows over
  every bench run that the forward select never rises (closest approach 10
  cycles).
- The cell counts are far above the requirements' estimates (17,000 and
  15,000).
- The open points at the end of the interface document.

## Release 1.0

Release 1.0 is the design at e7f73ca: its RTL, constraints, flow scripts
and sign-off configuration, with the figures that its `make signoff` wrote
to `runs/signoff.csv`, which are committed after it together with the
records and this README, none of which the build reads. Its databases are
P13 (partition) and T15 (top). `signoff run --release` passed on both
levels with nothing pending (the top's leaves out the kit's extra DRC
rules, as the command does at a release of this size; the sign-off run
before it included them, with no marker). `make handoff` builds the views
of both levels from these databases into `build/handoff`.

| Release figure | tpr_port (P13) | tpr_top (T15) |
|---|---|---|
| Setup slack, slow corner | +0.094 ns | +0.145 ns |
| Hold slack, fast corner | +0.053 ns | +0.049 ns |
| Power, sustained workload, typical corner | 31.7 mW | 181.2 mW, four partitions included |
| Cells at synthesis (sign-off count) | 31,283 | 100,731 |
| Cell area | 1.192 mm2 | 1.527 mm2 |
| Die area | 1.946 mm2 | 12.457 mm2 |
| Wire length | 3.22 m | 6.02 m |
| Timed endpoints | 48,811 | 56,854 |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the sign-off: only its SIGNOFF PASS signs a level off. It also needs Yosys
with read_slang, OpenROAD, KLayout, Verilator and rumur, and the IHP SG13G2
kit with the flow platform's files, read in place.

## Use

    make ci          # the test command: bench, coverage and mutants, bound assertions (reset, commit, bitmap forwarding), the partition bench, partition flow gates, early checks
    make port-bench  # one partition alone, the core side played by the bench (held-off grants, settings at wake)
    make port        # tpr_port to GDS, views and pictures
    make top         # tpr_top to GDS, placed on the partition's clock-tree views, finished on its hand-off views
    make signoff     # both levels from a clean checkout, signoff on each, then the own checks
    make model       # the Murphi models (outside CI, about five minutes)
    make handoff     # GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into build/handoff, with a manifest
    make reset-timing # recovery and removal slack per reset net, both levels, slow and fast
    make restart-table  # the bench, then the restart results table from its restart lines
    make strict-antenna # the top's GDS in a stricter copy of the kit's antenna deck (fails over a ratio of 220)

The own checks outside the command are `make scan-shift`, `make reset-sim`
(four-state reset simulation in Icarus), `make flat-timing`,
`make clock-tree` and `make strict-antenna`; each fails when it can't run.
`make signoff` runs the scan, reset and antenna checks beside the top's
sign-off, and flat timing and the clock-tree check, which read the
parasitics that sign-off extracts, after it. `build/` holds every
result and is rebuilt from the committed files. `make ci` took 17 min 16 s from a clean clone at fb3ec7d with an empty HOME
on cores 0 to 14 and nothing else running (30 min 18 s at 905f7ba on cores
9 to 14 beside a layout run); the top's mutants stand as `OPEN` under their
pending row. The commits after it change only README.
`make handoff` and `make reset-timing` read the final files of both levels
as they stand, fail if one is missing and never start a flow stage; the
record `runs/handoff_views.rst` lists what they gave on P10 and T11, and
on P13 and T14, and on P14 and T16.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog: `lib/` kit wrappers, `port/` the partition, `top/` the top |
| `tb/`, `model/`, `tests/` | the testbench, the Python reference model, and the generated cases |
| `proto/` | the Murphi models of the record protocol and the bitmap pipeline |
| `constraints/` | SDC for both levels, modes `func` and `shift` |
| `flow/` | synthesis, floorplan, scan, power grid and placement scripts, and checks |
| `designs/`, `signoff/` | design files and the sign-off configuration with its locked limits |
| `doc/` | the specification, the interface, the integration notes, the design review table |
| `runs/` | the run table and run records |
