# Morlaix-TPR

Morlaix-TPR reassembles SOME/IP-TP messages from the four 1000BASE-T1 receive
ports of a zonal switch and checks each finished message with AUTOSAR E2E
Profile 4 before handing it to the switch core on a 64-bit AXI4-Stream. It is
built in IHP SG13G2 as four hardened `tpr_port` partitions, one per port
clock, and the `tpr_top` level with the shared buffer pool (eight 512 x 64
banks), the readout with the E2E checker and the configuration logic. The
core clock is 120 MHz; the four port clocks are 125 MHz and stop and restart
independently.

![Routed partition, run P12](doc/images/tpr_port_routed.png)

The routed partition of run P12 on the present RTL: the pointer and context
banks along the north edge, the bitmap bank mirrored in the south-west
corner, TopMetal1 supply straps (brown) and Metal5 (green), with the Metal5
row straps every 75.6 um across the rows. The routed strip of run T13 on the present RTL, before its ECO round, with
the four partitions as abstracts, the eight banks in the middle and only the
read registers and word selects in the bank pin channels, is in
`doc/images/tpr_top_routed.png`.

## Status

The design is **not signed off**: the partition is, the top is not, and
release 1.0 has not been made. The partition's full `signoff run` on the
present RTL gave **SIGNOFF PASS tpr_port** (run P12, at 53ac7cd; record
`runs/p12_port_rebuild.rst`). The top was routed on the present RTL for the
first time in run T13 (at cad18fa, record `runs/t13_top_rebuild.rst`), but
it has had no full `signoff run`: the sign-off checks that fitted the time
left were run on it, and are listed below with their results. The figures
name the run and commit that gave them.

- P12 rebuilt the partition from synthesis on the present RTL with the
  shared stage scripts and the Metal5 row straps, and its full sign-off run
  passed in both modes at all three corners.
- T13 built the top from synthesis on P12's views. It keeps the die outline
  of freeze (the first attempt, T13a, came out 18.24 um too long for the
  die-area goal), keeps the bank pin channels to the read registers and the
  word selects, and reached detailed routing with no global-route overflow
  and no router violation. One ECO round took setup from -1.483 ns to
  -0.082 ns on the flow's own extraction. The second round that `make`
  runs by default was left out for time.
- `make signoff` from a clean checkout has not run. At the times measured
  here (partition to its views in about 2.5 hours on 9 threads, the top
  about 3.5 hours to an ECO'd database on 10 threads, the top's sign-off
  run about 2.5 hours, most of it DRC) it does not fit one working session,
  so it is resumed from the stages that `build/` keeps.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Lowest port rate without loss (`bench_port_mbps`) | >= 1000 Mb/s | 1003 | bench `workload`, 5f62662 |
| First word after a port clock returns (`bench_max_restart_cycles`) | <= 6 | 5 (36 restarts, table in `doc/restart_results.rst`) | bench `restart`, 5f62662 |
| Lost messages on running ports (`bench_max_lost_messages`) | 0 | 0 | all twelve bench runs, 5f62662 |
| Line and branch coverage of the RTL | 90% | 97.8%, 96.7% | signoff coverage, R2 at adc51c2 |
| Mutants caught, all modules | 26 of 30 | 26 of 30 (top), 26 of 30 (partition) | signoff mutants, R2 at 07a4475; RTL record 2 at 894182e |
| Mutants caught, control logic | 14 of 20 | 19 of 20 (top), 20 of 20 (partition) | as above |
| Partition setup, hold (sign-off) | >= 0 | +0.077 ns (slow), +0.050 ns (fast hold); flow's own +0.110 ns | P12, 53ac7cd |
| Partition recovery, removal (sign-off) | >= 0 | +0.426 ns recovery (slow), +0.124 ns removal (fast) | P12, 53ac7cd |
| Partition static IR drop | 1.5% | 0.097% (1.16 mV), with the Metal5 row straps | P12, 53ac7cd |
| Partition routing, LVS, DRC, antennas | clean | clean (routing, LVS 12 of 12, DRC, antennas) | P12, 53ac7cd |
| Partition utilization at floorplan | 53% | 53.9% | P9 outline, kept by P12 |
| Partition die area (goal) | <= 1,946,300 um2 | 1,946,286 um2 | outline at freeze |
| Top global-route overflow | 0 | 0 (T6: 194) | T13, cad18fa |
| Top router violations after detailed routing | 0 | 0 | T13, cad18fa |
| Top setup, hold on the routed database, before the ECO round (flow's extraction) | >= 0 | clk_core -1.483 ns (104 endpoints), hold +0.034 ns (slow) | T13, cad18fa |
| Top setup, hold after one ECO round (flow's finish report) | >= 0 | clk_core -0.082 ns (9 endpoints, all from `u_counters.flushed_add[2]`), hold +0.242 ns (slow) | T13, cad18fa |
| Top setup, hold (sign-off's slack check alone, after one ECO round) | >= 0 | setup -0.082 ns (func, slow; 9 of 25,520 endpoints), hold met in both modes at all three corners (35 of 36 items) | T13, cad18fa |
| Top slew (sign-off's electrical check alone, after one ECO round) | clean | 5 pins over at the slow corner, worst bank 4's `A_DIN[40]` 1.111 ns against 0.595 | T13, cad18fa |
| Top setup, hold (sign-off, last full run) | >= 0 | +0.055 ns, +0.052 ns (fast) | T11, 8d25f37 (RTL of 769086d) |
| Top recovery, removal (sign-off, last full run) | >= 0 | +3.450 ns, +0.422 ns | T11, 8d25f37 |
| Top slew, capacitance, IR drop (sign-off, last full run) | clean, 1.5% | clean; 0.116% VDD | T11, 8d25f37 |
| Top RTL comparison | clean | passes on the present synthesized netlist; not run on T13's layout | R1 at 3dfa2d2 |
| Top routing and LVS, before the ECO round (sign-off checks) | clean | routing 6 of 6; LVS 11 of 12, the 12th needs the partition's sign-off folder, which that run's copy lacked | T13 routed database, cad18fa |
| Top antennas (sign-off check) | clean | 32 nets on the routed database; 1 after the ECO round's three antenna rounds (flow's check, ratio 278) | T13, cad18fa |
| Top DRC | clean | started on T13's routed GDS, not finished in the session (T11: clean) | T11, 8d25f37 |
| Top utilization at floorplan | 52% | 52.4% (outline of freeze kept) | T13, cad18fa |
| Top die area (goal) | <= 12,456,700 um2 | 12,456,691 um2 | T13 (T13a: 12,484,676) |
| Top cells (planned 102,400) | <= 153,600 | 100,739 (48,969 without buffers and ties) | synthesis, T13 |
| Flat timing across the hierarchy (own script) | >= 0 | not run on T13; T11 with P10: +0.055 ns setup, +0.053 ns fast hold | T11, 8d25f37 |
| Skew and insertion across the hierarchy (own script) | 0.6 ns, 4.6 ns | not run on T13; T11 with P10: clk_core 0.512 ns, 3.110 ns | T11, 8d25f37 |
| Strict antenna deck, ratio over 220 (own check) | 0 | 67 (largest 659.9), with the edge diodes | T13's routed GDS before the ECO round, d800ff8 |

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

- The partition is signed off on the present RTL: SIGNOFF PASS tpr_port on
  run P12, with the Metal5 row straps (IR drop 0.097%).
- Both levels synthesize at full size with all 20 SRAMs, inside the locked
  planned sizes and the die-area goals at the outline of freeze.
- The twelve testbench runs pass with the three locked bench goals met,
  including the directed cases of the plan reviews, the counter 12 and
  shortest-segment cases, the reset tests of `runs/reset_tests.rst` and the
  restart runs tabled in `doc/restart_results.rst` (`make restart-table`).
- Coverage and mutants meet their bars at both levels: the top's last
  survivors are listed with their reasons in `runs/r2_top_mutants.rst`.
- Both Murphi models pass (`make model`), and each fails on a wrong variant.
- `make reset-check` binds the session-reset, commit and bitmap-forwarding
  checkers into every partition over all twelve runs.
- The top's RTL comparison passes on the synthesized netlist of the present
  RTL (record R1).
- The stage scripts that both levels share are one script each (repair,
  global route, detailed route, ECO extraction, ECO, finishing), and the
  ECO lessons of T8 to T11 are in the top's tree and repair stages.
- The top's global-route overflow at the bank pin channels is down from 194
  to 0, and the top routes with no router violation inside the outline of
  freeze (T13).
- `make handoff` builds GDS, LEF, Liberty per corner, netlists, SPEF per
  corner and SDC per mode of both levels with a manifest, and `make
  reset-timing` tables recovery and removal per reset net; both were run on
  P10 and T11 (`runs/handoff_views.rst`).
- The integration notes (`doc/integration.rst`) and the interface's table of
  meeting requests are written.

### Open

- The top is not signed off on the present RTL (see Status). T13 needs its
  second ECO round, a full sign-off run with DRC on the ECO'd GDS, and then
  flat timing, the clock-tree check and the strict antenna deck on that
  database, and `make handoff` on the final databases of both levels.
- The strict antenna deck marks 67 gates over a ratio of 220 on T13's
  routed GDS with the edge diodes in place (T11: 30), most in the northern
  pin channel and at the lower edge of the logic part; not traced.
- The repair stage's placement estimates miss the extracted load of long
  nets: on T13's routed database the worst setup paths run through
  `sg13g2_buf_1` chains that drive 100 to 230 fF, and clk_core read
  -1.483 ns before the ECO round against -0.256 ns after repair and
  -0.369 ns at global route.
- The word selects are locked where the floorplan places them, so repair
  can buffer their outputs but not size them; the ECO round left four
  capacitance misses of up to 0.06 pF on its own estimate, one of them a
  word select's output.
- The top's repair inserted 1,029 hold buffers in T13 (555 in T13a, 1,221
  in T12b on P10's views, 528 in T6); the differences are not traced.
- The bitmap's forwarding path is never taken from the ports: the
  controller's DRAIN puts the next command's first read at least 3 cycles
  after a commit's last read, and forwarding needs 1 (specification, section
  Offset check and bitmap; review row R19). `make reset-check` shows over
  every bench run that the forward select never rises (closest approach 10
  cycles).
- The cell counts are far above the requirements' estimates (17,000 and
  15,000).
- Release 1.0 waits for a clean `make signoff` with SIGNOFF PASS at both
  levels; `signoff run --release` has not been run.
- The open points at the end of the interface document.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the sign-off: only its SIGNOFF PASS signs a level off. It also needs Yosys
with read_slang, OpenROAD, KLayout, Verilator and rumur, and the IHP SG13G2
kit with the flow platform's files, read in place.

## Use

    make ci          # the test command: bench, coverage and mutants, bound assertions (reset, commit, bitmap forwarding), partition flow gates, early checks
    make port        # tpr_port to GDS, views and pictures
    make top         # tpr_top to GDS, against the partition's views
    make signoff     # both levels from a clean checkout, signoff on each, then the own checks
    make model       # the Murphi models (outside CI, about five minutes)
    make handoff     # GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into build/handoff, with a manifest
    make reset-timing # recovery and removal slack per reset net, both levels, slow and fast
    make restart-table  # the bench, then the restart results table from its restart lines
    make strict-antenna # the top's GDS in a stricter copy of the kit's antenna deck (fails over a ratio of 220)

The own checks outside the command are `make scan-shift`, `make reset-sim`
(four-state reset simulation in Icarus), `make flat-timing`,
`make clock-tree` and `make strict-antenna`; each fails when it can't run,
and `make signoff` runs them all after the command. `build/` holds every
result and is rebuilt from the committed files. `make ci` took 37 min 0 s
from a clean clone at cad18fa on five cores beside the top's detailed
routing (23 min 14 s at 0fab7de on an idle machine); the commits after it
change the strict antenna script, doc/, runs/ and README, none of which CI
runs.
`make handoff` and `make reset-timing` read the final files of both levels
as they stand, fail if one is missing and never start a flow stage; the
record `runs/handoff_views.rst` lists what they gave on P10 and T11.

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
