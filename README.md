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
`doc/images/tpr_top_routed.png` (run T9).

## Status

The design is **not signed off**: the partition is, the top is not. The
partition's full `signoff run` in both modes at all three corners gave
**SIGNOFF PASS tpr_port** (run P10: P9's routed database with a second ECO
round on the wires scaled as sign-off scales them, scripts of 7151f2f and
the bench of 8dc8311; record `runs/p10_port_signoff.rst`). Every check
passed, with 26 of 30 mutants caught after three new bench cases.

The top's ECO stage ran twice on its routed database: T8 on T6 (clock
fanout split, electrical and timing repair, hold buffers, antenna diodes,
incremental routing) and T9 on T8, which repairs on the extracted wires
scaled as sign-off scales them per corner and keeps unchanged cells locked
(record `runs/t9_second_eco.rst`). A full `signoff run` of T9 in both modes
at all three corners (commit 8985538) passed bench, coverage, equivalence,
crossings, structure, antennas, routing, LVS, gate-level runs, power, IR
drop, grid and the clock checks. It misses setup by 0.078 ns (3 endpoints),
fast-corner hold by 0.039 ns (1 endpoint), slew on 101 pins and capacitance
on 7 at the slow corner, and placement on three widened bank-read registers
over their tie cells. The RTL comparison and the mutants are open as on T6.
T9's DRC found 6 Act.b and 3 M1.b markers, all at those three registers;
every other rule, the extra ones included, passes. The run ended SIGNOFF FAIL (placement, drc) with the rest open.
The top's first finished DRC is T8's (`--only drc,lvs`, the kit's deck with its extra rules,
the partitions as black boxes on their own clean run): 3 of 3 items pass, in
2 h 27 min. Flat timing and the clock-tree check across the hierarchy ran on
T9 with P9 (`make flat-timing clock-tree`): they agree with the top's
sign-off on setup and fast-corner hold, and clk_core skew is 0.689 ns
against 0.6 ns.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Lowest port rate without loss (`bench_port_mbps`) | >= 1000 Mb/s | 1003 | bench `workload`, e73fa2e |
| First word after a port clock returns (`bench_max_restart_cycles`) | <= 6 | 5 | bench `restart`, e73fa2e |
| Lost messages on running ports (`bench_max_lost_messages`) | 0 | 0 | all twelve bench runs, e73fa2e |
| Line and branch coverage of the RTL | 90% | 97.6%, 96.1% | signoff coverage, d4ee708 |
| Mutants caught, all modules | 26 of 30 | 24 of 30 (top, bench of 8dc8311), 26 of 30 (partition) | signoff mutants, bench-only runs at 8dc8311; P10 |
| Partition gate-level runs | 24 of 24 | 24 of 24 | P10, 8dc8311 |
| Mutants caught, control logic | 14 of 20 | 18 of 20 (top) | signoff mutants, ae98b2a |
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
| Top slew, capacitance, clock fanout after the ECO (sign-off, slow) | Liberty limits, fanout 8 | 101 pins, 7 pins, none over | T9, 8985538 |
| Top placement (sign-off) | legal | 3 bank-read registers over their tie cells | T9, 8985538 |
| Top antennas, routing, equivalence, crossings, structure (sign-off) | clean | clean | T9, 8985538 |
| Top gate-level runs (sign-off) | 24 of 24 | 24 of 24 | T9, 8985538 |
| Top LVS, DRC (partitions as black boxes) | clean | LVS clean on T8 and T9; DRC clean on T8 (3 of 3 items, extra rules); T9: 6 Act.b and 3 M1.b markers at the overlapping registers, nothing else | T8, T9 |
| Top static IR drop, power (workload, typical corner) | 1.5% | 0.12% VDD, 0.11% VSS; 54.0 mW for the top's own cells, 178.2 mW with the four partitions (T6) | T9, 8985538 |
| Flat timing across the hierarchy, slow and fast (own script) | >= 0 | setup -0.078 ns (clk_core), -0.053 ns (port clocks, P9's own miss), hold -0.039 ns (fast); shift slow passes | T9 with P9, 8985538 |
| Top clock skew, latency (own registers, sign-off) | 0.6 ns, 4.6 ns | 0.543 ns, 2.665 ns | T6, e73fa2e |
| Skew and insertion across the hierarchy (own script) | 0.6 ns, 4.6 ns | clk_core 0.689 ns, 3.154 ns; port clocks 0.311 ns, 2.290 ns | T9 with P9, 8985538 |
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
- The partition's scan shift simulation and four-state reset simulation pass
  on P9's final netlist.
- Gate-level runs pass at both levels (24 of 24 on P9's, T8's and T9's
  netlists); the bench now holds `rst_n` high until every reset
  synchronizer reads 1, since a two-state simulator from a random start
  clears a register behind a closed clock gate only on its reset's falling
  edge.
- The top's GDS places the mirrored partitions from their LEF size and DEF
  placement (T6's LVS found u_port2 and u_port3 a partition width west).
- The top's DRC and LVS are clean on T8 with the partitions as black boxes,
  after the partition's own run passed both on its GDS as streamed now. The
  28,836 latch-up markers of T6 lay where T6's GDS had misplaced u_port2.
- The top's ECO reads the extracted wires as sign-off scales them per corner,
  so the flow's final setup and sign-off's agree (-0.078 ns on T9).

### Open

- Top timing after the second ECO round (T9): setup -0.078 ns on three
  endpoints, fast-corner hold -0.039 ns into bank 7's address, slew on 101
  pins and capacitance on 7 at the slow corner. The slew misses are long
  nets with small drivers (bank clock-gate enables 560 um from their driver,
  bank inputs routed around a bank), which `repair_design` does not see on
  extracted wires; the next round needs a repair of its own from the
  extracted report.
- Top placement (T9): three bank-read registers widened in place overlap
  their tie cells. The ECO script now legalizes such cells again; no round
  has run with it.
- T9's DRC: 6 Act.b and 3 M1.b markers at the three overlapping registers,
  and nothing else; T8's DRC is clean.
- Top RTL comparison (T6, T9): 11 registers and sts_tdata[63] differ from
  the RTL. Traced to synthesis: the array u_engine.group_count is named
  differently in the netlist, and the constant-loaded bit 63 of the
  unreset sts_tdata became a tie cell. equiv passes; the fix belongs to the
  next synthesis of the top.
- clk_core skew across the hierarchy over 0.6 ns: banks 1 and 3 share a
  leaf net of 0.40 pF, u_port3's FIFO reader is earliest, and the top's own
  registers alone span 0.59 ns. The tree needs another build.
- A clean `make top` places against the partition's final views; T6, T8 and T9
  came from the views written after the partition's tree, with the ECO rounds on
  the final views. The clean rebuild has not run.
- The top's global route keeps about 157 overflows at the northern bank
  group's pin-channel mouths; 80 um channels were tried (T7) and stopped
  before global route.
- Mutants: 24 of 30 at the top against 26 (bench-only run at 8dc8311). The
  six survivors show nothing at the ports within a bench run (listed in
  `signoff/pending`).
- Counter 12 (ignored frames) undercounts: one pending flag takes two ignored
  frames that arrive while the sequencer is busy, and a frame ignored in the
  cycle its predecessor's EVENT is granted is lost. Found by a probe after the
  RTL freeze; not fixed and not yet in the bench.
- The bitmap's forwarding path can never be taken with the present
  sequencer, so the required read-merge-write with forwarding cannot be shown
  from the ports.
- The partition grid has no Metal5 straps over the rows, because pdngen leaves
  the rails near each strap unconnected (PDN-0178, PDN-0179); Metal5 crosses
  the SRAMs only.
- The top's antenna diodes at the partitions' pins, which signoff does not
  see, are not placed.
- The cell counts are far above the requirements' estimates.
- Items in `signoff/pending`, and the open points at the end of the
  interface document.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the sign-off: only its SIGNOFF PASS signs a level off. It also needs Yosys
with read_slang, OpenROAD, KLayout, Verilator and rumur, and the IHP SG13G2
kit with the flow platform's files, read in place.

## Use

    make ci          # the test command: bench, coverage and mutants, reset assertion, partition flow gates, early checks
    make port        # tpr_port to GDS, views and pictures
    make top         # tpr_top to GDS, against the partition's views
    make signoff     # both levels from a clean checkout, signoff on each, then the own checks
    make model       # the Murphi models (outside CI, about five minutes)

The own checks outside the command are `make scan-shift`, `make reset-sim`
(four-state reset simulation in Icarus), `make flat-timing` and
`make clock-tree`; each fails when it can't run. `build/` holds every result
and is rebuilt from the committed files. `make ci` took 36 min 2 s from a
clean clone at 8bcca79, with sign-off runs sharing the machine.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog: `lib/` kit wrappers, `port/` the partition, `top/` the top |
| `tb/`, `model/`, `tests/` | the testbench, the Python reference model, and the generated cases |
| `proto/` | the Murphi models of the record protocol and the bitmap pipeline |
| `constraints/` | SDC for both levels, modes `func` and `shift` |
| `flow/` | synthesis, floorplan, scan, power grid and placement scripts, and checks |
| `designs/`, `signoff/` | design files and the sign-off configuration with its locked limits |
| `doc/` | the specification, the interface, the design review table |
| `runs/` | the run table and run records |
