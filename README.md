# Karibib-EQ

Karibib-EQ is an ATSC 8-VSB adaptive equalizer chip in IHP SG13G2. It takes
timing-recovered 10-bit samples from a front end, removes multipath with a
64-tap feedforward and a 132-tap decision-feedback filter (6 and 12 lanes of 11
taps), and hands 8-bit soft symbols to a trellis and Reed-Solomon decoder.
When a pre-echo grows stronger than the main path it moves the main tap onto
it, and the pad-to-pad latency stays at exactly 2,000 symbols. The core runs at
120 MHz, one symbol every 11 cycles, with eight SRAM macros in a 64-pad die.

![routed layout](runs/routed.png)

The picture is the routed 12-lane design after the ECO stages, without its
filler cells (run `flow12b`, run record *Routing*).

**Status: not signed off.** The RTL is frozen again at commit deef9b3 with 12
feedback lanes. The design has been built from synthesis to a filled GDS
(run `flow12b`, flow of commit 28fb2be) and the whole sign-off has run on it
(run `l12`). It fails on the misses listed in `signoff/pending` and below.

## Targets and results

Figures name their run. `l12` is `signoff run` with every check on the final
database and GDS of `flow12b`. That flow ran in the build folder
`build/flow12b` instead of `build/flow`, so `l12` used a copy of
`signoff/karibib.toml` whose `[files]` point there and was run without
`--record`. `make signoff` from a clean checkout has not run at 12 lanes.
`eco2` is the whole recorded sign-off of the first full pass (18 lanes), whose
figures are in `runs/signoff.csv`.

| target | specification | measured at 12 lanes | run |
|---|---|---|---|
| clock `clk` setup | 8.333 ns at 1.08 V, 125 C, OCV, 0.25 ns uncertainty | misses by 0.634 ns on 5 endpoints of the coefficient read in `func` and `bist`; `shift` met | `l12` |
| hold at slow, typical and fast | met, 0.05 ns uncertainty | -0.008 ns on one endpoint at fast in `shift`; met elsewhere | `l12` |
| shift port budgets | 10 ns from the tester's clock edge | met on every port, `spi_miso` included (it missed by 2.133 ns in `eco2`) | `l12` |
| throughput | at least 10.9 Msym/s | 10.909 Msym/s at the pads | bench `+test=throughput` |
| bench | self-checking, bit-exact against the model | 17 of 17 items pass on the RTL | `l12` |
| gate-level bench | the bench on the netlists | 24 of 24 items pass on the synthesized and routed netlists, the BIST runs included | `l12` |
| mutants | 85% caught | 77% (23 of 30); the control draw passes | `l12`, open |
| coverage | 90% of lines and branches | 99.47% lines, 99.14% branches | `h_bench_final` |
| cells | 62,000 planned, at most 1.5 times | 72,187 synthesized (size passes) | `l12` |
| utilization | 53% | 53% at floorplan on the frozen scan netlist; 54.7% placed | `flow12b` |
| region density | each region at most 65% | at most 59.1% (centre) | `make check-floorplan`, `flow12b` |
| electrical | Liberty's and the SDC's slew, load and fanout | 12 slew pins in `u_inbuf` at up to 2.736 ns against 2.507 ns, one pin at 302 fF against 300 fF, at slow | `l12` |
| clock slew and port skew | 150 ps at typical; port registers within 3% of the period | port skew met in every mode; two `in_clk` leaf pins at 246 ps | `l12` |
| clock tree | insertion under 3.5 ns and spread under 0.3 ns (the plan's aim) | 3.77 to 4.08 ns at slow (spread 0.31 ns); on the earlier 12-lane placement 2,049 tree cells against 3,585 with the first pass's delay chains | `flow12b` stage `4_2_clocks`; `run2` (run record *Clock tree*) |
| die | square, at most 2,700 um, seal ring and fill | 2,650 um square (7.02 mm2, the goal passes); seal ring, Activ, GatPoly and metal fill in the GDS | `l12` |
| passes on the final GDS (the kit's 842 Pad.fR markers where a bond pad meets its I/O cell are inside the kit's pads, which the sign-off does not count) | the kit's decks, no waiver | passes on the final GDS (the kit's 842 Pad.fR markers where a bond pad meets its I/O cell are inside the kit's pads, which the sign-off does not count) | `l12` |
| 23 of 23 items pass | every pin and port on its database net | 23 of 23 items pass | `l12` |
| IR drop | 1.6% at full-load power | 0.39% (4.6 mV on VDD) | `l12` |
| full-load power | reported, no limit | 30.20 mW (the sign-off's own run of the full-load workload) | `l12` |
| idle / full standard-cell power | at most 15% | 4.1% on the routed netlist with its SPEF (2.59 of 63.61 mW; full and partial measured from segment lock to the end of the run) | `make power-final` on `flow12b` |
| partial / full standard-cell power | at most 60% | 53.1% on the routed netlist (33.75 mW) | `make power-final` on `flow12b` |
| flops behind clock gates | at least 90% | 99.5% (10,666 of 10,721 flops) on the final database | `make power-final` on `flow12b` |
| idle SRAM enables | only the input macro being written | met on the routed netlist's idle activity | `make power-final` on `flow12b` |
| scan | four chains | four chains of 2,680 or 2,681 flops, each shifted through on the routed netlist | `make check-scan` on `flow12b` |
| reset states | no control output unknown after reset | none, on the RTL and the routed netlist (Icarus, four-state) | `make check-reset-states` on `flow12b` |
| crossings | every crossing has a scheme | 13 of 13 items pass | `l12` |
| segment sync tracker | false locks at most 1 in 1,000 searched segments, lock by the fourth sync | 0.37 in 1,000; 1,000 of 1,000 clean and 993 of 1,000 multipath acquisitions by the fourth sync | `make tracker-rate` |

Our own checks (`make check-floorplan`, `check-scan`, `check-reset-states`,
`power-final` and their `-case` targets) ran on the placed database and the
routed netlist of `flow12b`, the same database as `l12`.

## Using it

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, Yosys, Verilator
and KLayout, as on the build machine, and `make`, `tclsh` and `python3`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench on the RTL with coverage and mutants, flow through placement, early sign-off on the placed database, floorplan and pinout checks |
| `make lint` | Verilator lint of the RTL with cell models from Liberty |
| `make bench` | `signoff run signoff/karibib.toml --only lock,design,bench,coverage,mutants` |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow into `build/flow`, stage by stage: synthesis, floorplan, pads, macros, grid, placement with scan, clock trees with balancing, routing with antenna repair, the ECO stage, the final database, netlist and SPEF |
| `make gds` | GDS with seal ring and fill; `make check-density` runs the kit's density deck on it |
| `make views` | hand-off views in `build/flow/handoff`: GDS, abstract LEF, Liberty for each corner, logical and physical netlists, SPEF, the SDC of each mode, the pinout table (also written to `doc/pinout.csv`); doc/integration.rst describes them |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks |
| `make check-floorplan` | the placed database against the floorplan and scan targets, region densities included (the routed database carries fillers, diodes and repair buffers, which the check does not model) |
| `make check-scan` | shift through every scan chain of the final netlist (Verilator) |
| `make check-reset-states` | four-state reset simulation of the RTL and the final netlist (Icarus) |
| `make power-final` | the three workloads on the final netlist with its SPEF: power ratios, idle SRAM enables, gating share |
| `make power-synth` | the same workloads on the synthesized netlist |
| `make check-power-window` | the power window's bad cases: idle measured from segment lock, and a window without a cycle |
| `make tracker-unit` | `sync_prof` beside the model through search, lock, loss and a second lock; `tracker-unit-case` must fail |
| `make tracker-rate` | the model's segment sync tracker on 200,000 segments of random data and 2,000 acquisitions: false-lock rate and lock time against the specification (about a minute, outside CI) |

Each own check has a `-case` target that shows it failing on a bad input.
`build/` holds every generated file and may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `karibib` is the top with the pad ring, `eq_core` the core |
| `tb/` | the top-level bench `karibib_tb`, the reference model, and simulation models of the kit's two clock gates |
| `constraints/` | SDC for the modes `func`, `shift` and `bist` |
| `flow/` | synthesis settings and the own Tcl stages after synthesis |
| `scripts/` | the project's own checks (floorplan, power ratios, tracker) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and records |

## RTL freeze

The RTL is frozen at commit deef9b3, and the outline is derived from its scan
netlist at 53% utilization (specification, sections *Floorplan* and *RTL
freeze*). The first freeze, at commit 5c9f503 with 18 feedback lanes, held
until the first full pass. A later RTL change needs a reason from a report, a
review row or a failing test.

## Open items

Nothing here is signed off. What is not done or not met (every sign-off miss
also stands in `signoff/pending` with its figure):

- Setup misses by 0.634 ns in `func` and `bist` on the coefficient read from
  DFE lane 9 in the east band into the sequencer. The ECO stage repairs setup
  on placement estimates, where it read +0.15 ns, and the rerouted wires came
  out about 1.4 ns slower. A setup repair on extracted wires is still to be
  written.
- One hold endpoint at -0.008 ns (fast, `shift`), 12 slew pins and one
  capacitance pin just over their limits at slow, and two `in_clk` leaf pins
  at 246 ps of clock slew at typical. None of them has been traced yet.
- Mutants stay under their bar (run record *Bench and mutants*). No input at
  the pads reaches the survivors, and the bench may not reach inside the
  design.
- The `clk` tree built from the gates up is 3.77 to 4.08 ns deep at slow,
  above the 3.5 ns aim, and its spread of 0.31 ns is above 0.3 ns
  (run record *Clock tree*).
- The ECO sequence on each corner's extraction has run once at 12 lanes
  (`flow12b`) and once on the 18-lane database (`h_eco`). Its own run record
  lists the causes that it still has to remove.
- `make signoff` has not run from a clean checkout at 12 lanes. The layout of
  `l12` was built by the same committed flow in another build folder, and
  `l12` was not recorded, so `runs/signoff.csv` still holds the figures of
  `eco2` and the sign-off's record check fails against them until the next
  recorded run.
- `make views` has been built on the 12-lane database of `flow12b`
  (`HANDOFF_SOURCE=build/flow12b`), and `doc/pinout.csv` comes from it. The
  checks of the views against the sign-off's port figures in the run record
  *Hand-off views* were made on the 18-lane database and have not been
  repeated.
- `make check-floorplan` cannot judge the routed database: it counts fillers
  into region density and does not follow scan chains through repair buffers.
- The hand-off Liberty models carry no on-chip variation and no slow-corner
  RC scaling (integration notes).
