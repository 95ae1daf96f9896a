# Morlaix-TPR

Morlaix-TPR reassembles SOME/IP-TP messages from the four 1000BASE-T1 receive
ports of a zonal switch and checks each finished message with AUTOSAR E2E
Profile 4 before handing it to the switch core on a 64-bit AXI4-Stream. It is
built in IHP SG13G2 as four hardened `tpr_port` partitions, one per port
clock, and the `tpr_top` level with the shared buffer pool (eight 512 x 64
banks), the readout with the E2E checker and the configuration logic. The
core clock is 120 MHz; the four port clocks are 125 MHz and stop and restart
independently.

![Routed partition, run P6](doc/images/tpr_port_routed.png)

The routed partition of run P6: the pointer and context banks along the north
edge, the bitmap bank mirrored in the south-west corner, TopMetal1 supply
straps (brown) and Metal5 wiring (green). The placed strip of run T2 is in
`doc/images/tpr_top_placed.png`.

## Status

The design is **not signed off**, and the RTL is frozen (see below). The
partition has been taken to GDS and through one full `signoff run` (run P6,
both modes, slow, typical and fast), which failed on the items listed in
`signoff/pending`; the fixes those results called for are in the scripts and
the RTL, and the partition's next run (P7) routed with no violation, and its ECO stage
was stopped for this landing after two fixes to that stage (P7 used the
floorplan before the second north SRAM was put on the site grid, so the
committed scripts will not reproduce it exactly). The top has clock trees, timing repair and a
global route (run T5) but no detailed route, GDS or full sign-off run yet.
Flat timing across the hierarchy has therefore not run on routed levels.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Lowest port rate without loss (`bench_port_mbps`) | >= 1000 Mb/s | 1003 | bench `workload`, 94f1d83 |
| First word after a port clock returns (`bench_max_restart_cycles`) | <= 6 | 5 | bench `restart`, 94f1d83 |
| Lost messages on running ports (`bench_max_lost_messages`) | 0 | 0 | all twelve bench runs, 94f1d83 |
| Line and branch coverage of the RTL | 90% | 97.6%, 96.1% | signoff coverage, d4ee708 |
| Mutants caught, all modules | 26 of 30 | 23 of 30 (top), 23 of 30 (partition) | signoff mutants on this commit's bench; P6 |
| Mutants caught, control logic | 14 of 20 | 18 of 20 (top) | signoff mutants on this commit's bench |
| Partition setup, slow corner, sign-off | >= 0 | -0.287 ns (22 endpoints) | P6, facc2ab |
| Partition hold, fast corner, sign-off | >= 0 | -0.033 ns (7 endpoints) | P6, facc2ab |
| Partition recovery and removal, all corners | >= 0 | +0.251 ns recovery (slow), +0.157 ns removal (fast) | P6, facc2ab |
| Partition clock skew, insertion (sign-off, own registers) | 0.6 ns, 4.6 ns | 0.337 ns, 2.00 ns | P6, facc2ab |
| Partition routing, LVS | clean | clean | P6, facc2ab |
| Partition DRC | clean | 1 marker (NW.b1) | P6, facc2ab |
| Partition antennas | none | 31 nets | P6, facc2ab |
| Partition static IR drop | 1.5% | not measured (the workload failed on the P6 netlist) | P6 |
| Partition utilization at floorplan | 53% | 53.9% | P6, facc2ab |
| Top utilization at floorplan | 52% | 51.9% | T5, 94f1d83 |
| Top setup after the tree (flow, estimates) | >= 0 | clk_core -0.162 ns | T5, 94f1d83 |
| Skew and insertion across the hierarchy | 0.6 ns, 4.6 ns | not measured (needs both routed levels) | - |
| Partition cells (requirements' estimate 17,000) | 34,000 planned | 28,524 | synthesis at freeze |
| Top cells (requirements' estimate 15,000) | 30,000 planned | 51,195 | synthesis at freeze |

The die outline at freeze: a strip of 8,116.80 x 1,534.68 um (12.46 mm2,
5.29:1), with partitions of 1,395.36 x 1,394.82 um (1.95 mm2 each, 53.9%, run
P6), a top region of 2,389.44 x 1,534.68 um (51.9%, run T5) and channels of
36.48 um between partitions. Run T5 itself had 45.6 um channels, over the
40 um limit, and a strip 36.48 um longer; the committed floorplan rounds the
step down. The run table and the records behind each figure are in `runs/`.

### RTL freeze

The RTL is frozen at 94f1d83. From here on every RTL change needs a reason
from a report, a review or a failing test, recorded in its commit and in
`runs/`. The changes of this pass, each with the report that asked for it:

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

- Both levels synthesize at full size with all 20 SRAMs; the partition goes
  from RTL to GDS with clean routing and LVS, and the top through global route.
- The twelve testbench runs pass, with the three locked bench goals met, and
  the directed cases of the second plan review are in them.
- Coverage is in CI, above 90% of lines and branches.
- Both Murphi models pass (`make model`), and each fails on a wrong variant.

### Open

- The top's detailed route, GDS and full sign-off run; the partition's second
  full run on the fixed scripts (P7); flat timing and the skew and insertion
  check across the hierarchy, which need both.
- Mutants: 23 of 30 at the top against 26. The seven survivors show nothing
  at the ports within a bench run (listed in `signoff/pending`).
- Counter 12 (ignored frames) undercounts: one pending flag takes two ignored
  frames that arrive while the sequencer is busy, and a frame ignored in the
  cycle its predecessor's EVENT is granted is lost. Found by a probe after the
  RTL freeze; not fixed and not yet in the bench.
- The bitmap's forwarding path can never be taken with the present
  sequencer, so the required read-merge-write with forwarding cannot be shown
  from the ports.
- The top's clock trunk is not balanced against the top's own tree (review
  row R16), and the top's global route after the tree did not converge (T5).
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
and is rebuilt from the committed files. `make ci` took 33 min 17 s from a
clean clone at 7f50f89, with place-and-route runs sharing the machine.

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
