# Morlaix-TPR

Morlaix-TPR reassembles SOME/IP-TP messages from the four 1000BASE-T1 receive
ports of a zonal switch and checks each finished message with AUTOSAR E2E
Profile 4 before handing it to the switch core on a 64-bit AXI4-Stream. It is
built in IHP SG13G2 as four hardened `tpr_port` partitions, one per port
clock, and the `tpr_top` level with the shared buffer pool (eight 512 x 64
banks), the readout with the E2E checker and the configuration logic. The
core clock is 120 MHz; the four port clocks are 125 MHz and stop and restart
independently.

![Placed strip, run T2](doc/images/tpr_top_placed.png)

The placed strip of run T2: partitions P0 to P3 (grey, P2 and P3 mirrored),
the eight banks in two groups with their read registers in the shared pin
channels, and the top's logic by the north pins. The placed partition of run
P2 is in `doc/images/tpr_port_placed.png`.

## Status

The design is **not signed off**. It is at trial-netlist stage: RTL, testbench,
protocol models, constraints and both levels placed. Clock trees, routing,
GDS and the full `signoff run` are not done yet.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Lowest port rate without loss (`bench_port_mbps`) | >= 1000 Mb/s | 1003 | bench `workload`, beeadfb |
| First word after a port clock returns (`bench_max_restart_cycles`) | <= 6 | 5 | bench `restart`, beeadfb |
| Lost messages on running ports (`bench_max_lost_messages`) | 0 | 0 | all eleven bench runs, beeadfb |
| Partition placed WNS, clk_port | about -0.40 ns or better | -0.008 ns | P2, 027a516 |
| Partition placed WNS, clk_core | about -0.42 ns or better | +0.388 ns | P2, 027a516 |
| Top placed WNS, clk_core | about -0.42 ns or better | +0.075 ns | T2, beeadfb |
| Partition utilization at floorplan | 53% | 53.6% | P2, 027a516 |
| Top utilization at floorplan | 52% | 51.9% | T2, beeadfb |
| Partition cells | 17,000 (requirements' estimate) | 28,476 | P2, 027a516 |
| Top cells | 15,000 (requirements' estimate) | 43,876 | T2, beeadfb |
| Mutants caught, all modules | 26 of 30 | 22 of 30 | signoff mutants in CI, 0fbc930 |
| Mutants caught, control logic | 14 of 20 | 15 of 20 | signoff mutants in CI, 0fbc930 |
| Line and branch coverage of the RTL | 90% | 97.8%, 96.2% (nine runs) | signoff coverage, 527c334 working tree |
| Skew, insertion delay, hold, recovery/removal, IR drop | see the specification | not measured | no clock tree or routing yet |

Placed figures come from ideal clocks before the clock tree and rest on the
partition's placed views at the top; they are estimates. The run table and
the records behind each figure are in `runs/`.

### Closed

- Both levels synthesize at full size with all 20 SRAMs and place on the
  planned floorplan, and both meet their placement timing goals.
- The eleven testbench runs pass, with the three locked bench goals met.
  Two of them come from the protocol models' counterexamples.
- Both Murphi models pass (`make model`), and each fails on a wrong variant.

### Open

- Mutants: 22 of 30 caught over all modules against 26 (`tb/pending`); the
  control draw passes (15 of 20). Survivors include the bitmap forwarding
  path, which the present schedule never takes, and the settings-crossing
  mutants, which the settings changes on running ports added to the `e2e`
  run did not catch.
- The top's early check in CI runs without the partition's Liberty view
  (CI does not build the views), so paths into the partitions are not
  judged there.
- Clock trees, routing, GDS and the full `signoff run` in both modes.
- The cell counts are far above the requirements' estimates (the write FIFO
  and the register map set most of it); CONTEXTS is at its minimum of 32.
- Items in `signoff/pending` and `tb/pending`, and the open points at the end
  of the interface document.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the sign-off: only its SIGNOFF PASS signs a level off. It also needs Yosys
with read_slang, OpenROAD, KLayout, Verilator and rumur, and the IHP SG13G2
kit with the flow platform's files, read in place.

## Use

    make ci          # the test command: bench and mutants, partition flow gates, early checks
    make port        # tpr_port through placement, views and target check
    make top-place   # tpr_top through placement, against the partition's views
    make model       # the Murphi models (outside CI, about five minutes)

`build/` holds every result and is rebuilt from the committed files. `make ci` took 19 min 19 s from a clean clone
at 0fbc930.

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
