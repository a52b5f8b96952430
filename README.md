# Karibib-EQ

Karibib-EQ is an ATSC 8-VSB adaptive equalizer chip in IHP SG13G2. It takes
timing-recovered 10-bit samples from a front end, removes multipath with a
64-tap feedforward and a 198-tap decision-feedback filter (18 lanes of 11
taps), and hands 8-bit soft symbols to a trellis and Reed-Solomon decoder.
When a pre-echo grows stronger than the main path it moves the main tap onto
it, and the pad-to-pad latency stays at exactly 2,000 symbols. The core runs at
120 MHz, one symbol every 11 cycles, with eight SRAM macros in a 64-pad die.

![placed layout](runs/placed.png)

The picture is the placed design with scan chains at commit 1a3fa1f (runs/scan_stitching.rst).

**Status: not signed off.** The design is placed, not routed. The open items are
listed below and in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock `clk` | 8.333 ns at 1.08 V, 125 C, OCV, 0.25 ns uncertainty | placed setup WNS +0.067 ns with scan chains, estimated parasitics, before the clock tree | placement, commit 1a3fa1f |
| throughput | at least 10.9 Msym/s | 10.909 Msym/s at the pads | bench `+test=throughput`, commit 5c9f503 |
| bench | self-checking, bit-exact against the model | 11 of 11 runs pass on the RTL and the three workloads on the synthesized netlist | `make bench`, `make power-synth` |
| mutants | 85% caught | 53% (16 of 30); control logic passes | `signoff run --only mutants`, open |
| cells | 62,000 planned | 86,179 synthesized including ABC buffers | ORFS synthesis, commit 1a3fa1f |
| utilization | 53% | 53.0% at floorplan, 54.8% placed with scan | placement, commit 1a3fa1f |
| die | square, seal ring and fill | 2,750 um square with the pad ring; no seal ring or fill yet | placement |
| pads | 16 a side, supplies as specified | 64 pads, sides checked | `make check-floorplan` |
| scan | four chains | four chains of 2,993 flops, stitched by location | `make check-floorplan` |
| idle / full standard-cell power | at most 15% | 5.6% (estimate: synthesized netlist, no clock tree) | `make power-synth`, runs/power_estimate.rst |
| partial / full standard-cell power | at most 60% | 42.1% (estimate, as above) | `make power-synth` |
| flops behind clock gates | at least 90% | 99.5% (11,917 of 11,972 flops), placed database | `make check-gating`, commit of this README |
| idle SRAM enables | only the input macro being written | met: input macros enabled only while written, the other four never, no BIST port (synthesized netlist) | `make check-idle-enables` |
| static IR drop | 1.6% at full-load power | not run | open |
| hold at slow and fast | met | not meaningful before the clock tree | open |

## Using it

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, Yosys, Verilator
and KLayout, as on the build machine, and `make`, `tclsh` and `python3`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench on the RTL with mutants, flow through placement, early sign-off on the placed database, floorplan check |
| `make lint` | Verilator lint of the RTL with cell models from Liberty |
| `make bench` | `signoff run signoff/karibib.toml --only lock,design,bench,mutants` |
| `make place` | synthesis, floorplan, pad ring, macros, power grid and placement into `build/flow` |
| `make check-floorplan` | the placed database against the floorplan and scan targets |
| `make power-synth` | the three workloads on the synthesized netlist, and the power ratios |
| `make check-gating`, `make check-idle-enables` | share of flops behind clock gates; SRAM enables in the idle workload (each with a case that must fail) |
| `make signoff` | the whole sign-off (not yet meaningful: no routed database) |

`build/` holds every generated file and may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `karibib` is the top with the pad ring, `eq_core` the core |
| `tb/` | the top-level bench `karibib_tb`, the reference model, and simulation models of the kit's two clock gates |
| `constraints/` | SDC for the modes `func`, `shift` and `bist` |
| `flow/` | synthesis settings and the own Tcl stages after synthesis |
| `scripts/` | the project's own checks (floorplan, power ratios) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and records |

## Open items

Work stops after placement in this state. What is not done or not met:

- Clock trees, routing, fill, seal ring, GDS and the full sign-off in all
  three modes have not been run, so nothing here is signed off, and the
  hand-off views (`make views`) do not exist yet.
- Mutants: 16 of 30 drawn mutants are caught, against a bar of 26. The
  survivors need directed runs (coefficient saturation, coefficient access,
  clock-gate enables, the test clock mux). Listed in `signoff/pending`.
  Coverage has not been run.
- The power ratios and the idle enable rule are measured on the synthesized
  netlist, not the routed one, and the gating share on the placed database.
  The scan shift simulation, the four-state reset simulation and BIST on the
  final netlist are not written.
- The segment sync tracker can lock falsely on random data (five false locks
  in 600 segments in a model run), and at the default threshold full-scale
  random data offers more candidates than its 16 slots, so lock can be late
  on real signals. The bench shapes its first segments to avoid this.
- Runs that relocate keep LMS off, so adaptation across a move is not compared
  bit for bit; no run brings the read delay below 600.
- The lanes came out at about twice their estimated size: the die is 2,750 um
  instead of 2,400 um, and the centre regions reach 59% density while the
  east band is at 41%. The later feedback lanes are not fenced into the east
  band yet.
- Placed setup slack is thin (+0.067 ns before the clock tree), and hold is
  not repaired.
