# Karibib-EQ

Karibib-EQ is an ATSC 8-VSB adaptive equalizer chip in IHP SG13G2. It takes
timing-recovered 10-bit samples from a front end, removes multipath with a
64-tap feedforward and a 132-tap decision-feedback filter (6 and 12 lanes of 11
taps), and hands 8-bit soft symbols to a trellis and Reed-Solomon decoder.
When a pre-echo grows stronger than the main path it moves the main tap onto
it, and the pad-to-pad latency stays at exactly 2,000 symbols. The core runs at
120 MHz, one symbol every 11 cycles, with eight SRAM macros in a 64-pad die.

![routed layout](runs/routed.png)

The picture is the routed layout of release 1.1 without its filler and decap
cells (run `rel12`, run record *Decoupling budget*; the decap cells alone
are in `runs/decaps.png`).

**Release 1.1: the layout of commit bc41888, not signed off (SIGNOFF OPEN on
the mutant score alone).** Release 1.1 adds about 1.39 nF of decap cells,
placed before global routing in proportion to each region's full-load power.
The sign-off now judges power and static IR drop at the full-load draw from
segment lock. The hand-off Liberty models are timed with the sign-off's
derates and each corner's extraction, and they are checked never to be
faster than the sign-off. `make signoff` checks the pinout table written from
its own database. The RTL (frozen at commit deef9b3 with 12 feedback lanes),
the testbench's checks and the constraints are those of release 1.0, whose
layout stays buildable from commit 0750f58 (records at 048694e).

The release layout comes from one uninterrupted
`make signoff SIGNOFF_FLAGS=--record` in a clean clone of commit bc41888 with
an empty build folder (run `rel12`, 8 threads): flow to GDS, the whole
sign-off and every own check on the same database. `signoff run --release`
then ran once on that database (run `rel12r`). After bc41888 only
`runs/signoff.csv`, `runs/views_timing.csv`, the other run records (`runs/`)
and this README changed.

**Release 1.2, in progress: a soft start as an ECO on the release 1.1
layout.** A transient of die and package (run `tran1`) shows the cells of
release 1.1 at 1.049 V across segment lock and 1.012 V over steady full load,
under the 1.08 V at which timing is signed off, because of the charge that
the flops and the clock tree draw at every rising edge. With every cell at
1.012 V, setup at the slow corner would be -0.917 ns (run `lowv1`). No fix of
that burst is well founded, so the shortfall is listed in `signoff/pending`.
The soft start lets the lanes join three at a time, four symbols apart,
after the equalizer starts (specification, section *Soft start*). It is a
patch in `eco/softstart/` over a copy of the frozen RTL and bench, whose 12
bench runs pass (`softstart_bench2`), and a script that copies the changed
modules into the release 1.1 database and repairs, routes and finishes it.
`make signoff` now builds that ECO layout and signs it off with
`signoff/karibib_softstart.toml`; release 1.1's own sign-off is
`make signoff-1.1`. The ECO layout still misses setup, reset recovery and
clock slew (run `softstart_eco5`, below), and no release run of it has been
made (run records *Supply transient*, *Setup at the lowest supply of
release 1.1* and *Soft start*).

## Targets and results

Every figure comes from the release layout: `rel12` is its whole sign-off,
and the `make` targets are the project's own checks that `make signoff` ran on
its final database and netlist. The partial load of the requirements, with
every FFE lane, was not measured on release 1.1, and its row gives the
release 1.2 RTL.

| target | specification | release 1.1 | run |
|---|---|---|---|
| clock `clk` setup | 8.333 ns at 1.08 V, 125 C, OCV, 0.25 ns uncertainty | met in every mode; worst +0.330 ns | `rel12` |
| hold at slow, typical and fast | met, 0.05 ns uncertainty | met; worst +0.052 ns | `rel12` |
| bench, gate-level bench, coverage | self-checking; 90% lines and branches | 17 of 17 on RTL, 24 of 24 on the netlists; coverage passes | `rel12` |
| mutants | 85% caught | 77% (23 of 30), open as in release 1.0 | `rel12`, open |
| cells | 62,000 planned, at most 1.5 times | 72,187 synthesized | `rel12` |
| region density and ECO room | each region at most 65% in logic cells, 10% of rows free | passes on the placed database and by hand on the decap stage's (12.5% free in centre-west) | `make check-floorplan` |
| decap capacitance | at least 1,350 pF, each region its share | 1,390.3 pF in 43,877 cells; every region over its share | `make check-decap` |
| electrical, clocks, crossings | the sign-off's items | 28 of 28, 21 of 21, 13 of 13 | `rel12` |
| die | square, at most 2,700 um | 2,650 um square (7.02 mm2) | `rel12` |
| DRC | the kit's decks, no waiver | passes (the kit's 842 Pad.fR markers inside its pads are not counted) | `rel12` |
| LVS | every pin and port on its database net | 23 of 23 items pass | `rel12` |
| IR drop | 1.6% at full-load power | 0.79% on VDD (9.48 mV), 0.61% on VSS, judged at 64.89 mW, the full-load draw from segment lock | `rel12` |
| full-load power | reported, no limit | 64.89 mW from segment lock (sign-off) | `rel12` |
| idle / full | at most 15% | 4.1% | `make power-final` |
| partial / full, every FFE lane and DFE lanes 0 to 5 (`FFE_LANES` at reset, `DFE_LANES_LO` = 0x003F) | at most 60% | not met: 74.4% on the synthesized netlist of the release 1.2 RTL, an estimate | `partial_synth1`, open |
| partial / full, FFE lanes 2 and 3 and DFE lanes 0 to 5 (`FFE_LANES` = 0x000C) | reported, fewer lanes than the requirements' partial load | 53.1% | `make power-final` |
| flops behind clock gates | at least 90% | 99.5% | `make power-final` |
| scan | four chains | 2,680 or 2,681 flops each, shifted through on the routed netlist | `make check-scan` |
| reset states | no control output unknown | none in 8,394 checks, RTL and routed netlist | `make check-reset-states` |
| hand-off Liberty | never faster than the sign-off | every arc at or above it at every corner (`runs/views_timing.csv`) | `make check-views` |
| view pins and pinout | LEF, Liberty and netlist ports agree; pinout from the database equals `doc/pinout.csv` | pass | `make check-view-ports`, `make check-pinout-db` |

Power of the three workloads on the routed netlist with its SPEF at the
typical corner (`make power-final`; full and partial load from segment lock
to the end of the run, idle over its whole run):

| workload | standard cells (mW) | SRAM macros (mW) | I/O pads (mW) | total (mW) |
|---|---|---|---|---|
| full load | 63.72 | 0.25 | 0.49 | 64.46 |
| partial load, FFE lanes 2 and 3 | 33.81 | 0.25 | 0.50 | 34.56 |
| idle | 2.59 | 0.01 | 0.26 | 2.86 |

The sign-off's full-load figure (64.89 mW) differs mainly by the 10 pF board
loads on the outputs and the Liberty revision that each reads (run record
*Power estimate*, section *Sign-off power from segment lock*).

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
| `make signoff` | release 1.1 from a clean checkout to GDS, the soft-start ECO on its database, then `signoff run signoff/karibib_softstart.toml` and the project's own checks on the ECO layout; `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make signoff-1.1` | release 1.1 alone: flow to GDS, `signoff run signoff/karibib.toml` and the own checks on its layout |
| `make softstart-bench` | the patched copy of RTL and bench (`make softstart-src`) through the sign-off's lock, design and bench checks (in CI) |
| `make softstart-gds` | the soft-start ECO: synthesis of the patched copy, its changed modules merged into the release netlist and copied into the release 1.1 final database, then the flow's setup, hold and antenna rounds, final database and GDS in `build/softstart/flow` |
| `make softstart-checks` | the own checks on the ECO layout: scan, reset states, power with windows from the last join, decap, views and pinout, and the supply transient |
| `make supply-transient` | the transient of die and package on a layout's final database (`-case` fails a run without lock and one with a missing input) |
| `make supply-setup` | setup at the slow corner with every cell delay scaled to the transient's lowest supplies, from the kit's slow transistor models |
| `make check-floorplan` | the flow's settings and the placed database against the floorplan and scan targets, which the check states itself (53% utilization, four chains, signals on Metal1 to Metal5, macros R0 or MX with a 40 um halo), region densities of logic cells and the room left beside decap cells included; `check-floorplan-case` also reads the placed database with a low utilization, a wrong orientation and a small halo in the settings |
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
| `scripts/` | the project's own checks (floorplan, power ratios, tracker, supply transient) |
| `eco/softstart/` | the soft-start ECO: patches to RTL, bench and power harness, and the scripts that put it on the release 1.1 database |
| `signoff/` | the sign-off configurations of release 1.1 and of the ECO layout, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and records |

## RTL freeze

The RTL is frozen at commit deef9b3, and the outline is derived from its scan
netlist at 53% utilization (specification, sections *Floorplan* and *RTL
freeze*). The first freeze, at commit 5c9f503 with 18 feedback lanes, held
until the first full pass. A later RTL change needs a reason from a report, a
review row or a failing test.

## Open items

Release 1.1 is not signed off: `make signoff` ends SIGNOFF OPEN and
`signoff run --release` fails, both on the mutant score alone (runs `rel12`
and `rel12r`). What is open, with its reason:

- The lowest cell supply of release 1.1 is under 1.08 V: 1.049 V across
  segment lock and 1.012 V over steady full load (run `tran1`; 1.031 V in the
  three large regions), at 1.25 times full load with the supply at its
  tolerance. The cause is the burst at each rising clock edge. Damped decap
  lowers the figure and clock offsets between regions gain 9 to 12 mV, so
  no fix is made, and setup with every cell at 1.012 V is -0.917 ns (run
  `lowv1`, a bound, since the dip lasts a fraction of a cycle). The rows
  stand in `signoff/pending` (review rows P1 and S1).
- The soft start (review rows S3 to S5) is built and its bench passes (12
  runs, `softstart_bench2`), but the ECO layout is not closed and has had no
  release run. The latest ECO run (`eco5`, run record *Soft start*) passes
  equivalence, the gate-level runs, power, IR (9.85 mV), structure,
  electrical and frozen at the sign-off, and the scan shift; the run before
  it (`eco4`) passed DRC and LVS. It misses setup by 2.29 ns in the join
  choice (the fix is to split it over two cycles in the RTL patch), reset
  recovery by 0.33 ns (the ECO's repair put two weak buffers at the reset
  root) and clock slew on 15 new registers (201 ps against 150 ps). These
  stand in `signoff/pending`. Mutants on the patched RTL catch 23 of 30, as
  in release 1.1. The transient on the ECO layout, the views and power from
  `make power-final` on it have not been run.

- Mutants stay under their bar: 77% (23 of 30) against 85% (run `rel2`; run record
  *Bench and mutants*). The seven survivors have had three rounds of tests
  written from the specification; no input at the pads reaches them, and the
  bench may not reach inside the design. They stand in `signoff/pending`
  with their causes. `signoff run --release` fails on this item.
- The `clk` tree built from the gates up is 3.77 to 4.08 ns deep at slow,
  above the 3.5 ns aim, and its spread of 0.31 ns is above 0.3 ns (run
  record *Clock tree*). Timing, clock slew and port skew pass with it.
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
- The decap budget of 1,350 pF rests on an assumed package loop and supply
  tolerance (specification, section *Power grid and decoupling*).
