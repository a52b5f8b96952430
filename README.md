# Karibib-EQ

Karibib-EQ is an ATSC 8-VSB adaptive equalizer chip in IHP SG13G2. It takes
timing-recovered 10-bit samples from a front end, removes multipath with a
64-tap feedforward and a 132-tap decision-feedback filter (6 and 12 lanes of 11
taps), and hands 8-bit soft symbols to a trellis and Reed-Solomon decoder.
When a pre-echo grows stronger than the main path it moves the main tap onto
it, and the pad-to-pad latency stays at exactly 2,000 symbols. The core runs at
120 MHz, one symbol every 11 cycles, with eight SRAM macros in a 64-pad die.

![routed layout](runs/routed.png)

The picture is the routed release layout without its filler cells (run
`rel1`, run record *Routing*).

**Release 1.0: the layout of commit 0750f58 with the records of its release
run, not signed off (SIGNOFF OPEN).** Every sign-off check passes on the
release layout except the mutant score, which stays under its bar and is
listed in `signoff/pending`. The RTL is frozen at commit deef9b3 with 12
feedback lanes.

The release layout comes from `make signoff` in a clean clone with an empty
build folder (run `rel1`, flow of commit 0750f58). The sign-off that it
started still listed the misses that its new stages had removed, and failed
only on those rows, so it was stopped, the rows were taken out (commit
2208252), and the whole sign-off ran again on the same build folder with
`--record` (run `rel2`), which wrote `runs/signoff.csv`. The project's own
checks ran on the same database. `signoff run signoff/karibib.toml --release`
ran once on it at commit 2208252 (run `rel_release`) and reads `SIGNOFF FAIL
karibib (not signed off): 29 passed; failed: mutants`: the release bars allow
no open item, and the mutant score is the only check that does not pass; the
record check passed on all 16 figures of `rel2`. Between 0750f58 and the
release commit only the pending list, the macro and pad columns of the power
report (`scripts/power_ratio.tcl`), the documents, the pictures and the run
records changed; run record *Routing*, section *Release run*, says how the
clone was moved between commits during the run.

## Targets and results

Every figure comes from the release layout: `rel2` is the whole sign-off of
it, and the `make` targets are the project's own checks on its final
database and netlist.

| target | specification | release 1.0 | run |
|---|---|---|---|
| clock `clk` setup | 8.333 ns at 1.08 V, 125 C, OCV, 0.25 ns uncertainty | met in every mode; worst +0.289 ns (`func`, SRAM read into `u_inbuf/u_mem_1/read_data`) | `rel2` |
| hold at slow, typical and fast | met, 0.05 ns uncertainty | met; worst +0.054 ns at fast | `rel2` |
| shift port budgets | 10 ns from the tester's clock edge | met on every port | `rel2` |
| board port budgets | the interface specification's budgets | met; `out_*` setup slack at least 46.52 ns, `out_*` hold at least 0.39 ns at fast, `spi_miso` 11.09 ns | `rel2` |
| throughput | at least 10.9 Msym/s | 10.909 Msym/s at the pads | bench `+test=throughput` |
| bench | self-checking, bit-exact against the model | 17 of 17 items pass on the RTL | `rel2` |
| gate-level bench | the bench on the netlists | 24 of 24 items pass on the synthesized and routed netlists, the memory BIST of all eight macros included | `rel2` |
| mutants | 85% caught | 77% (23 of 30); the control draw passes | `rel2`, open |
| coverage | 90% of lines and branches | 99.47% of lines, 99.14% of branches | `rel2` |
| cells | 62,000 planned, at most 1.5 times | 72,187 synthesized (size passes) | `rel2` |
| utilization | 53% | 53% at floorplan on the frozen scan netlist; 54.7% placed | `make check-floorplan` |
| region density | each region at most 65% | at most 59.1% (centre) | `make check-floorplan` |
| electrical | Liberty's and the SDC's slew, load and fanout | met | `rel2` |
| clock slew and port skew | 150 ps at typical; port registers within 3% of the period | met in every mode | `rel2` |
| clock tree | insertion under 3.5 ns and spread under 0.3 ns (the plan's aim) | 3.77 to 4.08 ns at slow (spread 0.31 ns): aim missed | stage `4_2_clocks` of `rel1` and `flow12b` |
| die | square, at most 2,700 um, seal ring and fill | 2,650 um square (7.02 mm2, the goal passes); seal ring, Activ, GatPoly and metal fill in the GDS | `rel2` |
| DRC | the kit's decks, no waiver | passes on the final GDS: 863 rules and density, no marker (the kit's 842 Pad.fR markers where a bond pad meets its I/O cell lie inside the kit's pads, which the sign-off does not count) | `rel2` |
| LVS | every pin and port on its database net | 23 of 23 items pass: 215,444 instances, 86,478 nets and 45 ports compared, no open or short | `rel2` |
| IR drop | 1.6% at full-load power | 0.38% (4.6 mV on VDD; 0.30% on VSS) | `rel2` |
| full-load power | reported, no limit | 30.21 mW (the sign-off's own run of the full-load workload) | `rel2` |
| idle / full standard-cell power | at most 15% | 4.1% (2.59 of 63.64 mW) | `make power-final` |
| partial / full standard-cell power | at most 60% | 53.1% (33.77 of 63.64 mW) | `make power-final` |
| flops behind clock gates | at least 90% | 99.5% (10,666 of 10,721 flops) | `make power-final` |
| idle SRAM enables | only the input macro being written | met: the four input macros are enabled only while written, the other four never | `make power-final` |
| scan | four chains | four chains of 2,680 or 2,681 flops, each shifted through on the routed netlist | `make check-scan` |
| reset states | no control output unknown after reset | none in 8,394 checks, on the RTL and the routed netlist (Icarus, four-state) | `make check-reset-states` |
| crossings | every crossing has a scheme | 13 of 13 items pass | `rel2` |
| segment sync tracker | false locks at most 1 in 1,000 searched segments, lock by the fourth sync | 0.37 in 1,000; 1,000 of 1,000 clean and 993 of 1,000 multipath acquisitions by the fourth sync | `make tracker-rate` |

Power of the three workloads on the routed netlist with its SPEF at the
typical corner (`make power-final`; full and partial load from segment lock
to the end of the run, idle over its whole run):

| workload | standard cells (mW) | SRAM macros (mW) | I/O pads (mW) | total (mW) |
|---|---|---|---|---|
| full load | 63.64 | 0.25 | 0.49 | 64.38 |
| partial load | 33.77 | 0.25 | 0.50 | 34.52 |
| idle | 2.59 | 0.01 | 0.26 | 2.86 |

The macro and pad columns come from the same timer session as the ratios
(`scripts/power_ratio.tcl`, run on the `power-final` activity of `rel1`).
The sign-off's power check runs its own full-load workload over the whole run,
lock search included, and reads 30.21 mW.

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
| `make views` | hand-off views in `build/flow/handoff`: GDS, abstract LEF, Liberty for each corner, logical and physical netlists, the SPEF of each extraction corner and the nominal one, the SDC of each mode, the pinout table (also written to `doc/pinout.csv`); doc/integration.rst describes them |
| `make check-views` | each corner's Liberty model read back in the timer against the sign-off in `VIEWS_SIGNOFF` (default `build/signoff/karibib`): no arc under the sign-off's figure; the table goes to `runs/views_timing.csv` |
| `make check-view-ports` | the LEF and Liberty pins of the views against the netlists' ports |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks; `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make check-floorplan` | the placed database against the floorplan and scan targets, region densities of logic cells and the room left beside decap cells included |
| `make check-decap` | placed decap capacitance by region and in total against the budget in `flow/settings_route.tcl` (`DECAP_DB`, by default the final database); `check-decap-case` must fail on the database after the clock tree |
| `make decap-cells`, `make supply-figures`, `make decap-regions` | the decap cells' capacitance from the kit's typical models (ngspice), the routed design's switched and quiet net capacitance, and the full-load power of each region from the sign-off's per-instance report (the table that the decap stage reads): the figures behind the decap budget (outside CI) |
| `make check-scan` | shift through every scan chain of the final netlist (Verilator) |
| `make check-reset-states` | four-state reset simulation of the RTL and the final netlist (Icarus) |
| `make power-final` | the three workloads on the final netlist with its SPEF: power ratios, idle SRAM enables, gating share |
| `make power-synth` | the same workloads on the synthesized netlist |
| `make check-power-window` | the power window's bad cases: idle measured from segment lock, and a window without a cycle |
| `make tracker-unit` | `sync_prof` beside the model through search, lock, loss and a second lock; `tracker-unit-case` must fail |
| `make tracker-rate` | the model's segment sync tracker on 200,000 segments of random data and 2,000 acquisitions: false-lock rate and lock time against the specification (about a minute, outside CI) |

Each own check has a `-case` target that shows it failing on a bad input.
A flow stage reruns when the content of its inputs or its command changes,
and the thread count is part of the command: run later targets in a build
folder with the `FLOW_THREADS` it was built with (8 by default), or build the
views into another folder with `HANDOFF_SOURCE`.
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

Release 1.0 is not signed off. What is open, with its reason:

- Mutants stay under their bar: 77% (23 of 30) against 85% (run `rel2`; run record
  *Bench and mutants*). The seven survivors have had three rounds of tests
  written from the specification; no input at the pads reaches them, and the
  bench may not reach inside the design. They stand in `signoff/pending`
  with their causes. `signoff run --release` fails on this item.
- The `clk` tree built from the gates up is 3.77 to 4.08 ns deep at slow,
  above the 3.5 ns aim, and its spread of 0.31 ns is above 0.3 ns (run
  record *Clock tree*). Timing, clock slew and port skew pass with it.
- The release run was not one uninterrupted `make signoff`: the clean clone
  was stopped and moved on twice between commits while the flow ran, and its
  own sign-off run was stopped once its only failures were the pending rows
  that the new stages had emptied (run record *Routing*, section *Release
  run*). The whole sign-off `rel2` and the own checks then ran on that build
  folder.
- `make check-floorplan` cannot judge the routed database: its route-layer
  item stops with a Tcl error on routed wires and it does not follow scan
  chains through repair buffers, so it runs on the placed database.
- The hand-off views of release 1.0 hold Liberty models faster than the
  sign-off and slow and typical SPEFs scaled wrongly. The views built again
  from the same layout (run `h1v`) are held to sign-off run `rel2` by
  `make check-views`. Their models carry late delays only, so the outputs'
  hold against `out_clk` comes from the window in the integration notes.
- The flow's own corner SPEFs, on which the ECO stages repair, carry 1.27
  times the nominal capacitance at slow and 0.89 times at typical instead of
  1.12 and 1.0 (run record *Hand-off views*).
- Release 1.0 holds no decap cells. The budget of 1,350 pF rests on an
  assumed package loop and supply tolerance, and no dynamic supply noise
  analysis was run (specification, section *Power grid and decoupling*).
