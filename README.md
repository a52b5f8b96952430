# Karibib-EQ

Karibib-EQ is an ATSC 8-VSB adaptive equalizer chip in IHP SG13G2. It takes
timing-recovered 10-bit samples from a front end, removes multipath with a
64-tap feedforward and a 198-tap decision-feedback filter (18 lanes of 11
taps), and hands 8-bit soft symbols to a trellis and Reed-Solomon decoder.
When a pre-echo grows stronger than the main path it moves the main tap onto
it, and the pad-to-pad latency stays at exactly 2,000 symbols. The core runs at
120 MHz, one symbol every 11 cycles, with eight SRAM macros in a 64-pad die.

![routed layout](runs/routed.png)

The picture is the routed design after the ECO stages, without its filler
cells (`make runs/routed.png`; runs/routing.rst).

**Status: not signed off.** The design is routed, filled and streamed to GDS,
and the whole sign-off has run on it in all three modes. It fails on a few
residual misses, each listed in `signoff/pending` and below.

## Targets and results

Figures from the sign-off name their run. `eco2` is the whole
`signoff run signoff/karibib.toml --record` on the database of the second ECO
round and its hold stages (flow of commit c325109); `karibib` is the same run
on the first ECO round (flow of commit 92ac8c2); `final_a` is the run without
drc and lvs on the database before any ECO; `drc_fill` is the drc check
alone on the whole chip with the gridded metal fill of commit 7d0e804.

| target | specification | measured | run |
|---|---|---|---|
| clock `clk` setup | 8.333 ns at 1.08 V, 125 C, OCV, 0.25 ns uncertainty | met in `func` and `bist` (the first ECO round missed by 1.777 ns) | `eco2` |
| hold at slow, typical and fast | met, 0.05 ns uncertainty | -0.004 ns at slow on one macro input, -0.027 ns at fast on 10 endpoints, in every mode; typical met | `eco2` |
| shift output budget | 10 ns from the tester's clock edge | `spi_miso` misses by 2.133 ns; every other port meets it | `eco2` |
| throughput | at least 10.9 Msym/s | 10.909 Msym/s at the pads | bench `+test=throughput` |
| bench | self-checking, bit-exact against the model | 12 of 12 runs pass on the RTL, and on the synthesized and routed netlists from four starts each (gatesim) | `eco2` |
| mutants | 85% caught | 73% (22 of 30); control logic 85% (17 of 20) passes | `eco2`, open |
| coverage | 90% of lines and branches | 99.46% lines, 99.12% branches | `eco2` |
| cells | 62,000 planned, at most 1.5 times | 86,518 synthesized (size passes) | `eco2` |
| utilization | 53% | 53.0% at floorplan on the frozen scan netlist; 61.1% routed with trees, repair and diodes | `final_a`, `eco2` |
| electrical | Liberty's and the SDC's slew, load and fanout | one fanout buffer at 306 fF against 300 fF at slow; every SRAM pin within its limits | `eco2` |
| clock slew and port skew | 150 ps at typical; port registers within 3% of the period | slew met; in `shift` the output launch registers are 1.226 ns from the mean against 1.2 ns | `eco2` |
| die | square, seal ring and fill | 2,750 um square; seal ring, Activ, GatPoly and metal fill in the GDS | `make gds` |
| DRC | the kit's decks, no waiver | none: drc passes on the final GDS (the kit's 842 Pad.fR markers where a bond pad meets its I/O cell are inside the kit's pads, which the sign-off does not count) | `eco2` |
| LVS | every pin and port on its database net | 24 of 24 items pass: 241,037 instances, 105,318 nets, no open or short | `eco2` |
| IR drop | 1.6% at full-load power | 0.51% (6.1 mV) | `eco2` |
| full-load power | reported, no limit | 45.92 mW at the typical corner (sign-off's own workload run) | `eco2` |
| idle / full standard-cell power | at most 15% | 6.7% on the routed netlist with its SPEF (44.99 mW full) | `make power-final` |
| partial / full standard-cell power | at most 60% | 47.8% on the routed netlist | `make power-final` |
| flops behind clock gates | at least 90% | 99.5% (11,917 of 11,972) on the final database | `make power-final` |
| idle SRAM enables | only the input macro being written | met on the routed netlist's idle activity | `make power-final` |
| scan | four chains | four chains of 2,993 flops, each shifted through on the routed netlist | `make check-pinout` | the pinout table against the pad list of the specification (sides, pads a side, core supply pads) |
| `make check-scan` |
| reset states | no control output unknown after reset | none, on the RTL and the routed netlist (Icarus, four-state) | `make check-reset-states` |
| BIST | passes on every macro on the final netlist | passes (bench runs `bist_traffic` and `bist_idle` in gatesim) | `eco2` |
| crossings | every crossing has a scheme | 13 of 13 items pass | `eco2` |

The own checks (`make check-scan`, `check-reset-states`, `power-final` and
their `-case` targets) ran on the routed netlist of the same database as
`eco2`.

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

The RTL is frozen at commit 5c9f503, and the outline is derived from its scan
netlist at 53% utilization (doc/spec.rst, Floorplan and RTL freeze). A later
RTL change needs a reason from a report, a review row or a failing test.

## Open items

Nothing here is signed off. What is not done or not met (every sign-off miss
also stands in `signoff/pending` with its figure):

- `spi_miso` misses the tester's 10 ns output budget in `shift` by 2.1 ns. In
  test mode its falling-edge register launches half a period after the rising
  edge, behind 5.5 ns of balanced clock tree, and then takes 1.1 ns to drive
  the pad's 186 fF and 5.3 ns through the pad into 10 pF. Moving the register
  beside its pad would save under 1 ns, and it must stay within the port skew
  of the others. The RTL now clocks that register on the rising edge of `clk`
  in test mode, and the miss stands until a new synthesis and layout.
- Hold misses of 4 ps at slow (one SRAM data input) and up to 27 ps at fast
  (10 endpoints) remain after the hold stages, which repair on the flow's
  nominal SPEF and stopped short of their 0.05 ns margin.
- One `repair_design` fanout buffer drives 306 fF against its 300 fF limit at
  the slow corner's extraction.
- The ECO stages now repair on each corner's own SPEF. Run on a copy of this
  database they brought fast-corner hold to -0.005 ns, but lost 0.63 ns of
  setup and added capacitance misses on SRAM nets (runs/routing.rst). The
  figures above are still those of `eco2`.
- In `shift` all 11,972 registers count as port registers, and the
  output launch registers sit 1.226 ns after the mean clock arrival against
  the 1.2 ns that the sign-off allows.
- Mutants: 22 of 30 caught, against a bar of 26. No test at the pads reaches
  the eight survivors, and the bench may not reach inside the design
  (runs/bench_and_mutants.rst).
- The balanced `clk` tree is about 5.4 ns deep (runs/clock_tree.rst), so
  every path between branches carries derate on up to 4 ns of unshared tree.
- `make check-floorplan` cannot judge the routed database: it counts fillers
  into region density and does not follow scan chains through repair buffers.
- The segment sync tracker now meets its stated false-lock rate and lock time
  on the model (runs/tracker_rate.rst), but its pass map adds about 780 flops
  to `sync_prof`. The layout, timing and power figures above come from the RTL
  before that change, and the outline must be derived again from a new netlist.
- No run brings the read delay below 600.
- The lanes came out at about twice their estimated size, so the die is
  2,750 um instead of the plan's 2,400 um.
