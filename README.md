# Morlaix-TPR

Morlaix-TPR reassembles SOME/IP-TP messages from the four 1000BASE-T1 receive
ports of a zonal switch and checks each finished message with AUTOSAR E2E
Profile 4 before handing it to the switch core on a 64-bit AXI4-Stream. It is
built in IHP SG13G2 as four hardened `tpr_port` partitions, one per port
clock, and the `tpr_top` level with the shared buffer pool (eight 512 x 64
banks), the readout with the E2E checker and the configuration logic. The
core clock is 120 MHz; the four port clocks are 125 MHz and stop and restart
independently.

![Routed partition, run P10](doc/images/tpr_port_routed.png)

The routed partition of run P10: the pointer and context banks along the north
edge, the bitmap bank mirrored in the south-west corner, TopMetal1 supply
straps (brown) and Metal5 wiring (green). The routed strip, with
the four partitions as abstracts and the eight banks in the middle, is in
`doc/images/tpr_top_routed.png` (run T11).

## Status

The design is **not signed off**: the partition is, the top is not. The
partition's full `signoff run` in both modes at all three corners gave
**SIGNOFF PASS tpr_port** (run P10: P9's routed database with a second ECO
round on the wires scaled as sign-off scales them, scripts of 7151f2f and
the bench of 8dc8311; record `runs/p10_port_signoff.rst`). Every check
passed, with 26 of 30 mutants caught after three new bench cases.

The top's ECO stage has run four rounds on its routed database: T8 on T6, T9
on T8, T10 on T9 and T11 on T10 (record `runs/t11_fourth_eco.rst`, scripts
of 1fcd1c6). T11 moves the bank clock buffers beside their feed, delays the
clock gates whose registers came earliest, takes hold delay cells off the
setup-critical paths and buffers far loads at their centre. Its full
`signoff run` in both modes at all three corners (8d25f37) passes slack
(setup +0.055 ns, fast hold +0.052 ns), electrical, placement, routing, LVS,
levels, gate-level runs, power and IR drop. The RTL comparison, the cell
count and the mutants (24 of 30) are open (SIGNOFF OPEN, 27 checks passed).
DRC passes (the kit's deck with its extra rules, the partitions as black
boxes, 2 h 16 min). Flat timing across the hierarchy and the clock-tree
check pass on T11 with P10 (clk_core skew 0.512 ns).

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Lowest port rate without loss (`bench_port_mbps`) | >= 1000 Mb/s | 1003 | bench `workload`, e73fa2e |
| First word after a port clock returns (`bench_max_restart_cycles`) | <= 6 | 5 | bench `restart`, e73fa2e |
| Lost messages on running ports (`bench_max_lost_messages`) | 0 | 0 | all twelve bench runs, e73fa2e |
| Line and branch coverage of the RTL | 90% | 97.6%, 96.1% | signoff coverage, d4ee708 |
| Mutants caught, all modules | 26 of 30 | 26 of 30 (top), 26 of 30 (partition) | signoff mutants, R2 at d32020c; P10 |
| Partition gate-level runs | 24 of 24 | 24 of 24 | P10, 8dc8311 |
| Mutants caught, control logic | 14 of 20 | 19 of 20 (top) | signoff mutants, R2 at d32020c |
| Partition setup, slow corner, sign-off | >= 0 | +0.109 ns | P10, 8dc8311 |
| Partition hold, sign-off | >= 0 | +0.050 ns (fast) | P10, 8dc8311 |
| Partition recovery and removal, all corners | >= 0 | +1.207 ns recovery (slow), +0.166 ns removal (fast) | P10, 8dc8311 |
| Partition clock skew at port registers (sign-off) | 0.5 ns | 0.130 ns clk_core, 0.098 ns clk_port | P10, 8dc8311 |
| Partition routing, LVS, DRC, antennas | clean | clean | P10, 8dc8311 |
| Partition slew, capacitance, fanout | Liberty limits | none over | P10, 8dc8311 |
| Partition static IR drop | 1.5% | 0.098% VDD, 0.081% VSS | P10, 8dc8311 |
| Partition power, workload, typical corner | - | 31.0 mW | P10, 8dc8311 |
| Partition utilization at floorplan | 53% | 53.9% | P9, ae98b2a |
| Top utilization at floorplan | 52% | 51.9% | T6, ae98b2a |
| Top setup after the tree (flow, estimates) | >= 0 | clk_core -0.085 ns | T6, ae98b2a |
| Top setup and hold, routed (flow, nominal RC) | >= 0 | clk_core -0.502 ns (22 endpoints), hold -0.037 ns | T6, e73fa2e |
| Top detailed route | no violation | 0 after 15 passes | T6, e73fa2e |
| Top setup, hold (full sign-off run, Liberty views of P9) | >= 0 | -0.975 ns, -0.365 ns | T6, 12d56d0 |
| Top setup, hold after the first ECO round (sign-off) | >= 0 | -0.326 ns (33 endpoints), -0.132 ns (fast, 4 endpoints) | T8, 0674a74 |
| Top setup, hold after the second ECO round (full sign-off run) | >= 0 | -0.078 ns (3 endpoints), -0.039 ns (fast, 1 endpoint) | T9, 8985538 |
| Top setup, hold after the third ECO round (sign-off, all but drc) | >= 0 | -0.021 ns (1 endpoint), +0.005 ns (fast) | T10, 7151f2f |
| Top setup, hold after the fourth ECO round (full sign-off run) | >= 0 | +0.055 ns, +0.052 ns (fast) | T11, 8d25f37 |
| Top recovery and removal, all corners (sign-off) | >= 0 | +3.450 ns recovery (slow), +0.422 ns removal (fast) | T11, 8d25f37 |
| Top slew, capacitance, fanout (sign-off, all corners) | Liberty limits, fanout 8 | none over | T11, 8d25f37 |
| Top placement (sign-off) | legal | legal | T11, 8d25f37 |
| Top antennas, routing, equivalence, crossings, structure (sign-off) | clean | clean | T11, 8d25f37 |
| Top gate-level runs (sign-off) | 24 of 24 | 24 of 24 | T11, 8d25f37 |
| Top LVS, DRC (partitions as black boxes) | clean | clean (DRC 3 of 3 items with the extra rules, LVS 11 of 11) | T11, 8d25f37 |
| Top static IR drop, power (workload, typical corner) | 1.5% | 0.116% VDD, 0.114% VSS; 178.1 mW with the four partitions | T11, 8d25f37 |
| Flat timing across the hierarchy, slow and fast (own script) | >= 0 | setup +0.055 ns (clk_core), +0.117 ns (port clocks); hold +0.053 ns (fast); both shift corners pass | T11 with P10, 8d25f37 |
| Top clock skew, latency (own registers, sign-off) | 0.6 ns, 4.6 ns | 0.543 ns, 2.665 ns | T6, e73fa2e |
| Skew and insertion across the hierarchy (own script) | 0.6 ns, 4.6 ns | clk_core 0.512 ns, 3.110 ns; port clocks 0.306 ns, 2.286 ns | T11 with P10, 8d25f37 |
| Partition cells (requirements' estimate 17,000) | 34,000 planned | 28,604 | synthesis, ae98b2a |
| Top cells (requirements' estimate 15,000) | 30,000 planned | 51,195 | synthesis at freeze |

The die outline at freeze: a strip of 8,116.80 x 1,534.68 um (12.46 mm2,
5.29:1), with partitions of 1,395.36 x 1,394.82 um (1.95 mm2 each, 53.9%, run
P9), a top region of 2,389.44 x 1,534.68 um (51.9%, run T6) and channels of
36.48 um between partitions. The run table and the records behind each figure
are in `runs/`.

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

- Both levels synthesize at full size with all 20 SRAMs.
- The partition is signed off: SIGNOFF PASS tpr_port on run P10.
- The twelve testbench runs pass, with the three locked bench goals met, and
  the directed cases of the second plan review are in them.
- Coverage is in CI, above 90% of lines and branches.
- Both Murphi models pass (`make model`), and each fails on a wrong variant.
- The scan shift simulations (8 chains of the partition, 38 chains and
  58,114 flops with the partitions at the top) and the four-state reset
  simulations pass at both levels on P10's and T11's final netlists
  (`make scan-shift reset-sim`).
- Gate-level runs pass at both levels (24 of 24 on P9's, P10's, T8's, T9's,
  T10's and T11's netlists); the bench now holds `rst_n` high until every reset
  synchronizer reads 1, since a two-state simulator from a random start
  clears a register behind a closed clock gate only on its reset's falling
  edge.
- The top's GDS places the mirrored partitions from their LEF size and DEF
  placement (T6's LVS found u_port2 and u_port3 a partition width west).
- The top's DRC and LVS are clean on T11 (and T8) with the partitions as
  black boxes, after the partition's own run passed both on its GDS as
  streamed now. The 28,836 latch-up markers of T6 lay where T6's GDS had
  misplaced u_port2.
- The top's ECO reads the extracted wires as sign-off scales them per corner,
  so the flow's final setup and sign-off's agree (+0.055 ns on T11).
- Top timing: T11's full sign-off run passes slack and electrical in both
  modes at all three corners.
- Flat timing across the hierarchy and the clock-tree check pass on T11
  with P10 (clk_core skew 0.512 ns against 0.6 ns).

### Open

- Top RTL comparison (T6, T9, T10, T11): 11 registers and sts_tdata[63]
  differed from the RTL, through the names of the array u_engine.group_count
  and the constant-loaded bit 63 of sts_tdata. Fixed in the RTL (record R1):
  `rtl` passes on the new synthesized netlist; it stays open until the next
  top layout.
- A clean `make top` places against the partition's final views; T6, T8 and T9
  came from the views written after the partition's tree, with the ECO rounds on
  the final views. The clean rebuild has not run. It reruns all four ECO
  rounds with the present scripts, so its result can differ from T11, whose
  setup margin is thin (+0.055 ns at next_block[4]; the worst slew slack is
  +0.003 ns at bank 1's A_DIN[18]).
- The top's global route keeps about 157 overflows at the northern bank
  group's pin-channel mouths; 80 um channels were tried (T7) and stopped
  before global route.
- Mutants: 26 of 30 at the top, the goal (record R2 at d32020c; T11 had
  24). Run e2e now catches the settings toggle, and run overrate a header
  code lost while a decision waits behind runt EVENTs on a full write FIFO.
  Of the four survivors, two flops without reset are proved invisible at
  the ports under the interface's 100 ns reset, and the other two (counter
  bit 16, a counter's gate clock) show only past 65,535 events or to a read
  in the very cycle of an increment.
- P10 signed off the partition's RTL before the counter 12 change (five
  flops and a 5-bit incrementer in `tpr_port_session.sv`) and the walker's
  tag restart (one gate level more at the CRC input); the partition needs a
  new run from synthesis.
- The bitmap's forwarding path can never be taken with the present
  sequencer, so the required read-merge-write with forwarding cannot be shown
  from the ports: the controller's DRAIN puts the next command's first read
  at least 3 cycles after a commit's last read (8 after a one-row commit),
  and forwarding needs 1 (cycle by
  cycle in the specification, section Offset check and bitmap; review row
  R19). `make reset-check` binds a checker into every bitmap engine that
  asserts the forward select never rises over all twelve bench runs (closest
  approach 10 cycles, in `bitmap`), and a copy of the RTL that re-checks the
  committed rows fails it in every run (record `runs/c2_bitmap_forward.rst`).
- The partition grid has no Metal5 straps over the rows, because pdngen leaves
  the rails near each strap unconnected (PDN-0178, PDN-0179); Metal5 crosses
  the SRAMs only.
- The top's antenna diodes at the partitions' pins, which signoff does not
  see, are not placed. The stricter copy of the kit's antenna deck from
  `signoff help closing` (section ihp-sg13g2) marks 49 gates over a ratio of
  200 on T11's GDS, as on T10's (up to 705, 30 of them over 220), most at
  the core-side pins of u_port0 and u_port3.
- The cell counts are far above the requirements' estimates.
- Items in `signoff/pending`, and the open points at the end of the
  interface document.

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

The own checks outside the command are `make scan-shift`, `make reset-sim`
(four-state reset simulation in Icarus), `make flat-timing` and
`make clock-tree`; each fails when it can't run. `build/` holds every result
and is rebuilt from the committed files. `make ci` took 23 min 14 s from a
clean clone at 0fab7de on an otherwise idle machine (32 min 28 s at 6f7efab
beside the top's DRC); the commits after it change only doc/ and README.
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
