# Morlaix-TPR

Morlaix-TPR reassembles SOME/IP-TP messages from the four 1000BASE-T1 receive
ports of a zonal switch and checks each finished message with AUTOSAR E2E
Profile 4 before handing it to the switch core on a 64-bit AXI4-Stream. It is
built in IHP SG13G2 as four hardened `tpr_port` partitions, one per port
clock, and the `tpr_top` level with the shared buffer pool (eight 512 x 64
banks), the readout with the E2E checker and the configuration logic. The
core clock is 120 MHz; the four port clocks are 125 MHz and stop and restart
independently.

![Routed strip, run T24](doc/images/tpr_top_routed.png)

The routed strip of run T24, after its third ECO round: the four partitions as abstracts (grey), the
eight pool banks (yellow) in two groups in the middle, and the top's cells
(blue) in the top region, in the bank pin channels and along the band
above the partitions. The routed partition of run P25, with its SRAMs and
the Metal5 row straps, is in `doc/images/tpr_port_routed.png`.

## Status

Both levels are signed off on the present RTL, RTL 4, in one new layout,
P25 and T24 (record `runs/p25_t24_new_layout.rst`). RTL 4 (record
`runs/rtl4_timeout_scanner.rst`, review row R24: the timeout scanner no
longer starts a visit while the last frame's key or header is still on
its way) joins RTL 3's three mends (record
`runs/rtl3_late_segments_settings_readout.rst`, rows R21 to R23) and the
5% OCV on the views' check arcs (34ae399). Each mend has a test that
failed before it: `make port-bench` (the partition alone) and the bench's
`queue` run. The figures below are from the tree at d8d67db.

- **SIGNOFF PASS tpr_port** (run P25: the partition of `make signoff` at
  b066db8, with the electrical stage of 0cf6c0f; signed off again on the
  bench of 8265b6e): 29 checks, setup +0.100 ns (slow), hold +0.051 ns
  (fast), recovery +0.848 ns (slow), removal +0.327 ns (fast), IR drop
  0.108%, DRC with the extra rules, LVS 12 of 12, mutants 26 of 30,
  33.0 mW. The partition's stages from its first ECO round, run again at
  1cc6356, gave P25's final DEF, netlist, GDS and views byte for byte.
- **SIGNOFF PASS tpr_top** (run T24 on P25's views, signed off at
  d8d67db): 30 checks, setup +0.153 ns (slow), hold +0.079 ns (fast),
  recovery +3.340 ns (slow), removal +0.381 ns (fast), IR drop 0.094%,
  DRC with the extra rules, LVS 11 of 11, electrical 19 of 19 with a
  buffer on each of the top chains' 14 scan ports, mutants 26 of 30,
  187.4 mW with the four partitions. Its first sign-off at eff55b2 was
  OPEN on the mutants alone (25 of 30): survivor 3 needed one counter
  past 65,535, which the new extra bench run `counters` (8265b6e) now
  reaches.
- The own checks pass on T24 with P25: flat timing in both modes at both
  corners, the clock trees across the hierarchy, scan shift through every
  chain, the four-state reset simulation at both levels and the strict
  antenna deck. `make handoff` and `make reset-timing` ran on P25 and T24.

T24 does not come from one `make signoff` end to end. P25's first
sign-off failed `electrical` on one SRAM output (64.87 fF against the
SDC's 64 fF), which the flow's limit report never listed, and stopping it
by hand also ended the shell of `make signoff`. The new electrical stage
after the partition's second ECO round buffers every SRAM output net over
60 fF on its routed wires. T24's first ECO round stopped on `DRT-0352`
once the diode repair had added 113 diodes, because `repair_antennas`
cleared the router's congestion allowance, and 1cc6356 gives it
`-allow_congestion`. The top's stages from that round then ran as
separate make commands, and its sign-offs as separate `signoff run`
commands.

T23's two odd readings came from the copied build folder in which it was
signed off: with the partition's report beside it, T24's DRC finds no
`metal1_pin_Offgrid` mark inside the partitions, and its power counts
each partition at 33.01 mW (T23: 55.2 mW with the partitions at zero).

The signed-off release remains release 1.0 (P13 and T15), on the RTL
before RTL 3.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Lowest port rate without loss (`bench_port_mbps`) | >= 1000 Mb/s | 1003 | bench `workload` in P25's and T24's sign-off |
| First word after a port clock returns (`bench_max_restart_cycles`) | <= 6 | 5 (36 restarts, table in `doc/restart_results.rst`) | bench `restart`, P25 and T24 |
| Lost messages on running ports (`bench_max_lost_messages`) | 0 | 0 | all twelve bench runs, P25 and T24 |
| Line and branch coverage of the RTL | 90% | partition 98.6%, 97.9%; top 98.0%, 97.0% | P25, T24 |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | partition 26 of 30, 18 of 20; top 26 of 30 with the extra run `counters` (25 of 30 by the design's own bench), control 19 of 20 | P25, T24 at d8d67db |
| Partition setup, hold (sign-off) | >= 0 | +0.100 ns (func, slow), +0.051 ns (fast hold) | P25 |
| Partition recovery, removal (sign-off) | >= 0 | +0.848 ns recovery (slow), +0.327 ns removal (fast) | P25 |
| Partition static IR drop | 1.5% | 0.108% VDD (1.30 mV), 0.089% VSS (1.07 mV) | P25 |
| Partition routing, LVS, DRC, antennas | clean | clean: routing 6 of 6, LVS 12 of 12, DRC 3 of 3 with the extra rules, antenna 1 of 1, electrical 19 of 19 | P25 |
| Partition utilization at floorplan | 53% | 54.9% on the outline of freeze (6 um SRAM halo; the floorplan check allows 2 points) | P25 |
| Partition die area (goal) | <= 1,946,300 um2 | 1,946,286 um2 | outline at freeze |
| Top global-route overflow | 0 | 0 (T22 with the MAC pins packed: 1,479) | T23, T24 |
| Top router violations after detailed routing and each ECO round | 0 | 0 | T24 |
| Top setup, hold on the routed database, before the ECO rounds (flow's extraction) | >= 0 | clk_core -0.893 ns (112 endpoints), hold -0.170 ns; +0.153 ns after three rounds and the finish | T24 |
| Top setup, hold (sign-off) | >= 0 | +0.153 ns (func, slow), +0.079 ns (fast) | T24 |
| Top recovery, removal (sign-off items; `make reset-timing`) | >= 0 | +3.340 ns recovery (slow), +0.381 ns removal (fast); every reset net met (`runs/reports/recovery_removal_t24.txt`) | T24 with P25 |
| Top slew, capacitance, fanout (sign-off) | clean | clean, electrical 19 of 19 (`port_buffers` included) | T24 |
| Top static IR drop (sign-off) | 1.5% | 0.090% VDD (1.08 mV), 0.094% VSS (1.12 mV) | T24 |
| Top power, sustained workload, typical corner (sign-off) | figure | 187.4 mW, each partition counted at 33.01 mW | T24 |
| Top RTL comparison, equivalence (sign-off) | clean | rtl 7 of 7, equiv 6 of 6 | T24 |
| Top routing, LVS, antennas, macros (sign-off) | clean | routing 6 of 6, LVS 11 of 11, antenna 1 of 1, macros 11 of 11 | T24 |
| Top DRC (sign-off) | clean | clean, 3 of 3 with the extra rules | T24 |
| Top utilization at floorplan | 52% | 52.2% (outline of freeze kept) | T24 |
| Top die area (goal) | <= 12,456,700 um2 | 12,456,691 um2 | outline at freeze |
| Top cells (planned 102,400) | <= 153,600 | 48,627 without buffers and ties at synthesis | T24 |
| Flat timing across the hierarchy (own script) | >= 0 | pass in both modes at both corners: setup +0.100 ns (func, slow, inside the partitions), hold +0.051 ns (fast, `record_staged[63]/SCD` in each partition); `runs/reports/flat_timing_t24_func_slow.txt` | T24 with P25 |
| Skew and insertion across the hierarchy (own script) | 0.6 ns, 4.6 ns | clk_core 0.480 ns of skew, 2.872 to 3.352 ns of insertion (13,136 sinks); port clocks 0.518 ns, 1.997 to 2.516 ns (`runs/reports/clock_tree_t24.txt`) | T24 with P25 |
| Scan shift through every chain, four-state reset (own scripts) | pass | pass at both levels (partition: 8 chains, 11,677 flops; top: 39 chains, 58,764 flops, 2,584 shift cycles) | P25, T24 |
| Strict antenna deck, ratio over 220 (own check) | 0 | 0 over 220, 7 over 200, largest 203.4, on T24's final GDS (`runs/reports/strict_antenna_t24_final.txt`) | T24 |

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

- Both levels are signed off on RTL 4: SIGNOFF PASS tpr_port on P25 and
  SIGNOFF PASS tpr_top on T24 (29 and 30 checks), with nothing pending. The
  fault of RTL 4 and the three of RTL 3 are mended at their causes, each
  with a test that failed before it, and the views carry the 5% OCV on
  their check arcs, each corner written in a session of its own.
- On the RTL before RTL 3, one `make signoff` from an empty build folder
  gave SIGNOFF PASS at both levels (P14 and T16 at f3932d3), and release
  1.0 (P13 and T15, e7f73ca) passed `signoff run --release` at both levels.
- The top's global route at the south edge has no overflow again (T22:
  1,479; T23 and T24: 0), since the partition's MAC pins are spread over
  their span, and every routing pass of P24, P25, T23 and T24 ends with
  no router violation.
- Both partition ECO rounds run through: the pass after hold repair is
  the flow's own slew and capacitance repair, and the incremental route
  allows congestion, which P23's second round stopped on (RSZ-0074, then
  GRT-0116 on a rerun); the diode repair in the rounds' antenna loop
  allows it too (T24's first round, DRT-0352).
- The partition's SRAM outputs are held under their 64 fF on the routed
  wires by the electrical stage after its second ECO round.
- The top's ECO repairs setup in `func` alone (d721183): `core_rst_n`
  through the test-mode multiplexer is no longer its worst endpoint, and
  T23's two rounds took 77 and 42 minutes (T18's three: 2 h 57 min).
- The project's own checks pass on T24 with P25: flat timing in both
  modes at both corners, the clock trees across the hierarchy (clk_core
  skew 0.480 ns), scan shift through all 39 chains, the four-state reset
  simulation at both levels and the strict antenna deck (0 over 220).
- Both levels synthesize at full size with all 20 SRAMs, inside the locked
  planned sizes and the die-area goals at the outline of freeze.
- The twelve testbench runs and the extra top run `counters` (counter 12
  of port 0 past 2^16, about six minutes, used by coverage and mutants
  only) pass, with the three locked bench goals met,
  including the directed cases of the plan reviews, the reset tests of
  `runs/reset_tests.rst` and the restart runs tabled in
  `doc/restart_results.rst` (`make restart-table`). Coverage meets its bar
  at both levels.
- `make port-bench` drives one partition alone, with the core side played
  by the bench: held-off grants (`grant_gap`, `grant_gap_long`), a
  skewed settings bus at each edge of a wake (`settings_skew`,
  `settings_sweep`) and the timeout scanner after short frames and after
  a last segment without payload (`scan_after_short_frames`,
  `scan_after_empty_last`), seven tests in all.
- Both Murphi models pass (`make model`), and each fails on a wrong variant.
- `make reset-check` binds the session-reset, commit and bitmap-forwarding
  checkers into every partition over all twelve runs.
- `make handoff` built the views of both levels from P25 and T24 (24
  files, each read back), as before from P13 and T15 and from P14 and
  T16, and `make reset-timing` tables recovery and removal per reset net
  (`runs/reports/recovery_removal_t24.txt`: every net met).
- The integration notes (`doc/integration.rst`) and the interface's table of
  meeting requests are written.

### Open

- P25 and T24 do not come from one `make signoff` end to end: the first
  sign-off of P25 was stopped by hand, which also ended the shell of
  `make signoff`, the top's stages from its first ECO round ran as
  separate make commands with the partition's views and GDS held
  (`make -o`) after the ECO script changed, and each sign-off and own
  check ran as a command of its own (record `runs/p25_t24_new_layout.rst`).
- At a release, which counts only the design's own bench, the top's draw
  is 25 of 30 against 85%, so `signoff run --release` would not pass on
  the top: the run `counters` that catches survivor 3 takes about six
  minutes and stands as an extra bench, outside the twelve runs that the
  gate-level checks repeat. Survivors 5 and 15 are flops without reset
  whose inputs the reset clears while the clock runs, 13 flips a header
  code bit that nothing reads any more (each header writes it again, and
  a pending header is dropped as late before the next frame's word 14),
  and 17 is one counter's gate clock inverted, seen only by a
  configuration read in the edge of that counter's write. No test
  catches them.
- The extra run lengthens the top's mutants check (42 minutes against 27
  with 8 jobs) and `make ci`.
- Weaknesses of RTL 4 (record RTL 4): the two scanner cases run in the
  partition bench, which the sign-off bench, its mutants and its coverage
  do not include.
- P23's RSZ-0074 is avoided, not explained: the net's stored guides cover
  its three pins in two gcells, and why the resizer found a route to only
  one of two loads was not traced.
- Weaknesses of RTL 3 (record RTL 3): the settings argument leaves 0.5 ns
  of the port cycle plus the shortest bus path for the toggle
  synchronizer's setup and its skew to the register, which is not
  measured; a session reset clears late EVENTs still waiting, as it clears
  the waiting EVENT 12s; the partition bench is not part of the sign-off
  bench, so sign-off's mutants and coverage do not see it.
- A whole `make signoff` takes longer than a session's six hours when the
  top needs three ECO rounds; P24 and T23 took about 3 h 30 min to the
  top's sign-off, with the build folder of a single machine, and the top's
  sign-off itself about two hours.
- The partition's first ECO round still finds hold misses on the MAC input
  registers after routing and adds delay cells there; the top kept 142 of
  the MAC input delay cells in T23's first round and replaced 43.
- The repair stage's estimates are no guide to the top's extracted slack:
  T24 read -0.893 ns extracted after routing, T23 -0.362 ns at global
  route and -1.138 ns extracted, most of it
  slew on bank read data 430 to 780 um from its driver, which the first
  ECO round buffered.
- The word selects are locked where the floorplan places them, so repair
  can buffer their outputs but not size them.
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
    make port-bench  # one partition alone, the core side played by the bench (held-off grants, settings at wake, timeout scanner)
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
result and is rebuilt from the committed files. `make ci` (`.ci/run` on
a clean clone with an empty HOME) passed at 9e07677 in 37 min 36 s on 15
idle cores, the top's mutants 30 min of it, and at d8d67db in 64 min
18 s on four cores beside the top's sign-off. The commit after 9e07677
changes only this README.
`make handoff` and `make reset-timing` read the final files of both levels
as they stand, fail if one is missing and never start a flow stage; the
record `runs/handoff_views.rst` lists what they gave on P10 and T11, on
P13 and T14 and on P14 and T16, and the record `runs/p25_t24_new_layout.rst`
what they gave on P25 and T24.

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
