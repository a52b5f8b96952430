#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys

import numpy as np

# MODEL ASSUMPTIONS
PERIOD = 8.333e-9           # clk
NOMINAL = 1.2               # V, the Liberty's supply
SUPPLY = 1.2 - 0.036        # V, the package pins at their tolerance
SCALE = 1.25                # on full-load current, as the static IR limit
LOOP_L = 0.6e-9             # H, five VDD and five VSS pads as one loop
LOOP_R = 0.05               # ohm, same loop
TARGET = 1.08               # V, lowest cell supply
SYMBOL = 11 * PERIOD

# Lumped figures of the decoupling budget that the model must reproduce.
LUMPED_STEP = 64.7e-3       # A, idle to full load at 1.25 times
LUMPED_BURST = 0.136e-9     # C, first full-load edge at 1.25 times

# Tolerances of the trust checks, as fractions of the lumped figure.
STEP_TOLERANCE = 0.20
BURST_TOLERANCE = 0.25

# A join's rise against its lanes' share of the rise over all joins, and that rise against the charge a
# cycle before the run starts.
JOIN_LOW = 0.5
JOIN_HIGH = 2.5
START_RISE = 4

BIN = PERIOD / 160          # time step of the load currents
CLOCK_WIDTH = 0.1e-9        # a clock cell's charge flows in this time after its output's arrival
FLOP_WIDTH = 0.3e-9         # a flop's from its clock pin's arrival, about its clock-to-output delay
INTERNAL_PINS = {"IQ", "IQN"}
CLASSES = ("clock", "flop", "macro", "logic")
EDGES = ("rise", "fall")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_table(path, columns):
    if not os.path.exists(path):
        fail(f"missing input {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unparsed line {number} in {path}: {line.strip()}")
            rows.append(fields)
    return rows


def figure(log, name):
    if not os.path.exists(log):
        fail(f"missing input {log}")
    found = None
    with open(log) as handle:
        for line in handle:
            match = re.match(rf"^FIGURE {re.escape(name)} (\S+)$", line.strip())
            if match:
                found = float(match.group(1))
    if found is None:
        fail(f"no FIGURE {name} line in {log}")
    return found


def read_start(log):
    """The bench's lock entry and join lines up to FIGURE join_done_ns, and the model's lag behind the pads."""
    if not os.path.exists(log):
        fail(f"missing input {log}")
    lock = None
    lag = None
    joins = []
    with open(log) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"^entry (\d+): segment lock, ", text)
            if match and lock is None:
                lock = int(match.group(1))
            match = re.match(r"^entry (\d+): symbol (\d+) of the run, joined((?: (?:FFE|DFE) \d+)+)$", text)
            if match:
                lanes = re.findall(r"(?:FFE|DFE) \d+", match.group(3))
                joins.append((int(match.group(1)), int(match.group(2)), lanes))
            match = re.match(r"^TRANSIENT MODEL LAG (\d+) ", text)
            if match:
                lag = int(match.group(1))
            if text.startswith("FIGURE join_done_ns "):
                break
    if not joins:
        fail(f"no join reported in {log}")
    if lock is None:
        fail(f"no segment lock reported in {log}")
    return lock, joins, lag


# WINDOW FOR THE HARNESS
def window(arguments):
    start = figure(arguments.log, arguments.start)
    first = start - arguments.before * PERIOD * 1e9
    last = start + arguments.after * PERIOD * 1e9
    if first <= 0:
        fail(f"window start {start:.3f} ns leaves no {arguments.before} cycles before it")
    print(f"+from_ns={first:.3f} +to_ns={last:.3f}")


# INPUTS
def read_cells(path):
    columns = ["instance", "cell", "class", "internal_w", "switching_w", "leakage_w", "load_f", "outputs",
               "clock_pin", "early_ns", "late_ns", "fall_ns"]
    cells = {}
    for fields in read_table(path, columns):
        name, cell, kind = fields[0], fields[1], fields[2]
        timing = [float(value) * 1e-9 if value else None for value in fields[9:12]]
        cells[name] = {"cell": cell, "class": kind, "internal": float(fields[3]), "switching": float(fields[4]),
                       "leakage": float(fields[5]), "load": float(fields[6]),
                       "outputs": set(fields[7].split(",")) if fields[7] else set(), "clock": fields[8],
                       "early": timing[0], "late": timing[1], "fall": timing[2]}
    return cells


def read_regions(path):
    return {fields[0]: fields[1] for fields in read_table(path, ["instance", "region", "master"])}


def read_decap(path):
    if not os.path.exists(path):
        fail(f"missing input {path}")
    decap = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:4] != ["region", "rows_um2", "decaps", "placed_pf"]:
            fail(f"unexpected header in {path}: {header}")
        for line in handle:
            match = re.match(r"^(\S+(?: \S+)?)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+[\d.]+\s+[\d.]+%\s+[\d.]+%\s+(PASS|FAIL)$",
                             line.strip())
            if match:
                decap[match.group(1)] = (int(match.group(3)), float(match.group(4)) * 1e-12)
            elif not line.startswith("total"):
                fail(f"unparsed line in {path}: {line.strip()}")
    if not decap:
        fail(f"no region in {path}")
    return decap


def read_supply_load(path):
    if not os.path.exists(path):
        fail(f"missing input {path}")
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(pin_capacitance_pf|wire_capacitance_pf|switched_pf)\s+([\d.]+)", line)
            if match:
                values[match.group(1)] = float(match.group(2)) * 1e-12
    if len(values) != 3:
        fail(f"{path} lacks pin, wire or switched capacitance")
    return values


def read_saif(path):
    """Toggles of every cell pin in the timer's SAIF, and the SAIF's duration."""
    if not os.path.exists(path):
        fail(f"missing input {path}")
    duration = None
    toggles = {}
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                match = re.match(r'^\(INSTANCE (?:"(.*)" cell|(\S+))$', text)
                if not match:
                    fail(f"unparsed SAIF line: {text}")
                name = match.group(1) if match.group(1) is not None else match.group(2)
                current = toggles.setdefault(name.replace("\\\\/", "/").replace("\\", ""), {})
            elif text.startswith("(DURATION "):
                duration = float(text[len("(DURATION "):-1]) * 1e-12
            elif "(TC " in text and current is not None:
                match = re.match(r"^\((\S+) \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)\)$", text)
                if not match:
                    fail(f"unparsed SAIF line: {text}")
                current[match.group(1).replace("\\", "")] = int(match.group(2))
    if duration is None:
        fail(f"no DURATION in {path}")
    return duration, toggles


def read_ir(directory, regions, power_path):
    """Mean and worst static drop of each region on each rail, and the region's current in the same run."""
    watts = {}
    for fields in read_table(power_path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        watts[fields[0]] = float(fields[5])
    current = {}
    for name, region in regions.items():
        if name in watts:
            current[region] = current.get(region, 0.0) + watts[name] / NOMINAL
    drops = {}
    for net in ("VDD", "VSS"):
        path = os.path.join(directory, f"{net}.voltage.csv")
        if not os.path.exists(path):
            fail(f"missing input {path}")
        sums = {}
        with open(path) as handle:
            if not handle.readline().startswith("Instance,Terminal,Layer"):
                fail(f"unexpected header in {path}")
            for line in handle:
                fields = line.rstrip("\n").split(",")
                if len(fields) != 6:
                    fail(f"unparsed line in {path}: {line.strip()}")
                region = regions.get(fields[0])
                if region is None or region == "outside":
                    continue
                volts = float(fields[5])
                drop = NOMINAL - volts if net == "VDD" else volts
                total, count, worst = sums.get(region, (0.0, 0, 0.0))
                sums[region] = (total + drop, count + 1, max(worst, drop))
        drops[net] = {region: (total / count, worst) for region, (total, count, worst) in sums.items()}
    return drops, current


# VCD
def parse_vcd(path, pin_weight):
    """Per-code weights from the header, then each change's code, bit count and time from the body."""
    if not os.path.exists(path):
        fail(f"missing input {path}")
    codes = {}
    weights = []
    clock_code = None
    entry_code = None
    scope = []
    with open(path, "rb") as handle:
        for raw in handle:
            line = raw.decode()
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                if scope[-1:] == ["dut"] and name == "clk":
                    clock_code = code
                if scope[-1:] == ["dut"] and name == "in_clk":
                    entry_code = code
                if len(scope) < 2 or scope[-2] != "dut" or name in INTERNAL_PINS:
                    continue
                weight = pin_weight(scope[-1], name)
                if weight is None:
                    continue
                index = codes.get(code)
                if index is None:
                    index = codes[code] = len(weights)
                    weights.append(np.zeros_like(weight))
                weights[index] += weight / width
        else:
            fail(f"no $enddefinitions in {path}")
        if clock_code is None or entry_code is None:
            fail(f"no clk or in_clk in the dut scope of {path}")
        clock_index = codes.setdefault(clock_code, len(weights))
        if clock_index == len(weights):
            weights.append(np.zeros_like(weights[0]))

        values = {}
        indices = []
        bits = []
        times = []
        time = None
        first = None
        clock_rises = []
        entry_rises = []
        for raw in handle:
            line = raw.strip()
            if not line:
                continue
            head = line[0:1]
            if head == b"#":
                time = int(line[1:])
                if first is None:
                    first = time
                continue
            if head in (b"0", b"1", b"x", b"z"):
                value, code = line[0:1], line[1:].decode()
            elif head in (b"b", b"r"):
                parts = line.split()
                if len(parts) != 2:
                    fail(f"unparsed VCD line: {line.decode()}")
                value, code = parts[0][1:], parts[1].decode()
            elif line.startswith(b"$"):
                continue
            else:
                fail(f"unparsed VCD line: {line.decode()}")
            if time is None:
                fail("VCD change before the first time stamp")
            old = values.get(code)
            values[code] = value
            if code == clock_code and value == b"1" and old == b"0":
                clock_rises.append(time)
            if code == entry_code and value == b"1" and old == b"0":
                entry_rises.append(time)
            if time == first or old is None:
                continue
            index = codes.get(code)
            if index is None:
                continue
            if len(value) == 1 and len(old) == 1:
                changed = 1
            else:
                width = max(len(value), len(old))
                changed = sum(1 for a, b in zip(value.rjust(width, b"0"), old.rjust(width, b"0")) if a != b)
            indices.append(index)
            bits.append(changed)
            times.append(time)
    return (np.array(weights), np.array(indices, dtype=np.int64), np.array(bits, dtype=np.float64),
            np.array(times, dtype=np.int64) * 1e-12, np.array(clock_rises, dtype=np.int64) * 1e-12,
            np.array(entry_rises, dtype=np.int64) * 1e-12)


# LOAD CURRENT
def build_shapes(cells, regions, region_names):
    """Normalized time profile after the rising edge of each region, class and edge, from the timer."""
    span = int(round(2 * PERIOD / BIN))
    shapes = np.zeros((len(region_names), len(CLASSES), len(EDGES), span))
    unplaced = 0.0
    for name, cell in cells.items():
        region = regions.get(name)
        if region not in region_names or cell["class"] == "pad":
            continue
        r = region_names.index(region)
        c = CLASSES.index(cell["class"])
        energy = cell["internal"] + cell["switching"]
        if energy <= 0:
            continue
        for e, edge in enumerate(EDGES):
            if cell["class"] == "logic":
                early, late = cell["early"], cell["late"]
                if early is None or late is None or not 0 <= early < PERIOD:
                    unplaced += energy / 2
                    continue
                late = min(max(late, early + BIN), early + PERIOD)
                if edge == "fall":
                    early, late = early + PERIOD / 2, late + PERIOD / 2
            else:
                early = cell["early"] if edge == "rise" else cell["fall"]
                if early is None or not 0 <= early < 1.5 * PERIOD:
                    unplaced += energy / 2
                    continue
                late = early + (FLOP_WIDTH if cell["class"] in ("flop", "macro") else CLOCK_WIDTH)
            first, last = early / BIN, min(late / BIN, span)
            for step in range(int(first), int(math.ceil(last))):
                overlap = min(last, step + 1) - max(first, step)
                if overlap > 0:
                    shapes[r, c, e, step] += energy * overlap / (last - first)
    totals = shapes.sum(axis=3, keepdims=True)
    for r, c, e in zip(*np.nonzero(totals[..., 0] == 0)):
        # A group with no timed cell draws at the mean arrival of its region's flops.
        shapes[r, c, e, int(round((2.1e-9 + (PERIOD / 2 if e else 0)) / BIN))] = 1.0
    totals = shapes.sum(axis=3, keepdims=True)
    return shapes / totals, unplaced


def load_currents(charges, shapes, offsets=None):
    """Current of each region in every time bin from each cycle's charges and the groups' shapes."""
    cycles = charges.shape[0]
    per_cycle = int(round(PERIOD / BIN))
    span = shapes.shape[-1]
    currents = np.zeros((charges.shape[1], cycles * per_cycle + span + per_cycle))
    for r in range(charges.shape[1]):
        shift = 0 if offsets is None else int(round(offsets[r] / BIN))
        for c in range(charges.shape[2]):
            for e in range(charges.shape[3]):
                pulse = np.zeros(cycles * per_cycle)
                pulse[::per_cycle] = charges[:, r, c, e]
                drawn = np.convolve(pulse, shapes[r, c, e] / BIN)
                currents[r, shift:shift + drawn.size] += drawn
    return currents


# DECK
def write_deck(path, region_names, model, currents, start, stop, output, damping=0.0):
    lines = ["* Karibib-EQ supply transient: package loop, grid by region, die capacitance and load current",
             f"Vsupply supply 0 DC {SUPPLY}",
             f"Rloop supply loop {LOOP_R}",
             f"Lloop loop vdd_pkg {LOOP_L}"]
    times = np.arange(currents.shape[1]) * BIN
    for r, region in enumerate(region_names):
        node = f"r{r}"
        part = model[region]
        lines += [f"* {region}",
                  f"Rvdd_{node} vdd_pkg vdd_{node} {part['r_vdd']:.6g}",
                  f"Rvss_{node} vss_{node} 0 {part['r_vss']:.6g}",
                  f"Ccells_{node} vdd_{node} vss_{node} {part['c_quiet']:.6g}",
                  f"Cdecap_{node} vdd_{node} decap_{node} {part['c_decap']:.6g}",
                  f"Rdecap_{node} decap_{node} vss_{node} {part['r_decap'] + damping * part['damping_share']:.6g}",
                  f"Ileak_{node} vdd_{node} vss_{node} DC {part['leakage']:.6g}"]
        # A file source, since a PWL source of this length is searched from its start at every time step.
        source = f"{os.path.splitext(path)[0]}.{node}.current"
        np.savetxt(source, np.column_stack([times, currents[r]]), fmt="%.6e")
        lines += [f"Aload_{node} %id([vdd_{node} vss_{node}]) load_{node}",
                  f'.model load_{node} filesource (file="{os.path.basename(source)}" amploffset=[0] amplscale=[1] '
                  f"timeoffset=0 timescale=1 timerelative=false amplstep=false)"]
    lines += [".options method=gear",
              f".tran {BIN:.6e} {stop:.6e} {start:.6e} {BIN:.6e}",
              ".control",
              "set wr_singlescale",
              "set wr_vecnames",
              "run",
              "linearize"]
    lines += [f"let cells_r{r} = v(vdd_r{r}) - v(vss_r{r})" for r in range(len(region_names))]
    lines += [f"wrdata {os.path.basename(output)} " + " ".join(f"cells_r{r}" for r in range(len(region_names))),
              ".endc",
              ".end"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_ac_deck(path, region_names, model, output, damping=0.0):
    lines = ["* Karibib-EQ supply impedance seen by the die",
             "Vsupply supply 0 DC 0",
             f"Rloop supply loop {LOOP_R}",
             f"Lloop loop vdd_pkg {LOOP_L}"]
    for r, region in enumerate(region_names):
        node = f"r{r}"
        part = model[region]
        lines += [f"Rvdd_{node} vdd_pkg vdd_{node} {part['r_vdd']:.6g}",
                  f"Rvss_{node} vss_{node} 0 {part['r_vss']:.6g}",
                  f"Ccells_{node} vdd_{node} vss_{node} {part['c_quiet']:.6g}",
                  f"Cdecap_{node} vdd_{node} decap_{node} {part['c_decap']:.6g}",
                  f"Rdecap_{node} decap_{node} vss_{node} {part['r_decap'] + damping * part['damping_share']:.6g}"]
    lines.append("Iprobe vdd_pkg 0 DC 0 AC 1")
    lines += [".ac dec 400 10e6 1e9",
              ".control",
              "set wr_singlescale",
              "set wr_vecnames",
              "run",
              f"wrdata {os.path.basename(output)} vm(vdd_pkg)",
              ".endc",
              ".end"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_ngspice(deck, log):
    with open(log, "w") as handle:
        status = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=os.path.dirname(deck) or ".",
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"ngspice exited with {status} on {deck}, see {log}")
    with open(log) as handle:
        for line in handle:
            if re.search(r"\b(Error|error:|singular|Timestep too small)", line):
                fail(f"ngspice on {deck}: {line.strip()}")


def read_waveform(path, columns):
    if not os.path.exists(path):
        fail(f"ngspice wrote no waveform {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().split()
        if len(header) != columns:
            fail(f"unparsed waveform header in {path}: {' '.join(header)}")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            try:
                values = [float(field) for field in fields]
            except ValueError:
                values = []
            if len(values) != columns:
                fail(f"unparsed waveform line {number} in {path}: {line.strip()}")
            rows.append(values)
    if len(rows) < 2:
        fail(f"waveform {path} holds {len(rows)} points")
    return np.array(rows)


def simulate(name, build, region_names, model, currents, start, stop, damping=0.0):
    deck = os.path.join(build, f"{name}.sp")
    data = os.path.join(build, f"{name}.data")
    if os.path.exists(data):
        os.remove(data)
    write_deck(deck, region_names, model, currents, start, stop, data, damping)
    run_ngspice(deck, os.path.join(build, f"{name}.log"))
    wave = read_waveform(data, len(region_names) + 1)
    return wave[:, 0], wave[:, 1:]


def resonance(build, region_names, model, name, damping=0.0):
    deck = os.path.join(build, f"{name}.sp")
    data = os.path.join(build, f"{name}.data")
    if os.path.exists(data):
        os.remove(data)
    write_ac_deck(deck, region_names, model, data, damping)
    run_ngspice(deck, os.path.join(build, f"{name}.log"))
    wave = read_waveform(data, 2)
    frequency, impedance = wave[:, 0], wave[:, 1]
    peak = int(np.argmax(impedance))
    if peak in (0, len(impedance) - 1):
        fail(f"no impedance peak between {frequency[0]:.3g} and {frequency[-1]:.3g} Hz")
    half = impedance[peak] / math.sqrt(2)
    low = np.nonzero(impedance[:peak] < half)[0]
    high = np.nonzero(impedance[peak:] < half)[0]
    if not len(low) or not len(high):
        fail("impedance peak has no half-power points in the sweep")
    bandwidth = frequency[peak + high[0]] - frequency[low[-1]]
    quality = frequency[peak] / bandwidth
    decay = quality / (math.pi * frequency[peak])
    return frequency[peak], impedance[peak], quality, decay, float(np.interp(1 / PERIOD, frequency, impedance))


# RUN
def run(arguments):
    os.makedirs(arguments.build, exist_ok=True)
    cells = read_cells(arguments.cells)
    regions = read_regions(arguments.regions)
    decap = read_decap(arguments.decap)
    region_names = list(decap)
    supply_load = read_supply_load(arguments.supply_load)
    duration, saif = read_saif(arguments.saif)
    drops, ir_current = read_ir(arguments.ir, regions, arguments.instance_power)
    start_ns = figure(arguments.activity_log, arguments.start)
    lock_entry, joins, lag = read_start(arguments.harness_log)
    if read_start(arguments.activity_log)[:2] != (lock_entry, joins):
        fail(f"{arguments.harness_log} and {arguments.activity_log} differ on the lock or the joins")
    if lag is None:
        fail(f"no model lag in {arguments.harness_log}")
    if figure(arguments.harness_log, arguments.start) != start_ns:
        fail(f"{arguments.harness_log} and {arguments.activity_log} differ on {arguments.start}")
    for region in region_names:
        if region not in ir_current or region not in drops["VDD"] or region not in drops["VSS"]:
            fail(f"region {region} has no current or no drop in the static IR run")

    # ENERGY PER TOGGLE
    # A flop's or macro's internal energy goes with its clock pin's toggles, as the decoupling budget counts
    # it, and a clock cell's with its output's. Logic shares its internal energy over all of its pins. Switching
    # energy goes with the outputs. A cell that never toggled in the power window takes the median of its
    # library cell.
    def internal_pin(cell, pin):
        if cell["class"] in ("flop", "macro") and cell["clock"]:
            return pin == cell["clock"]
        if cell["class"] == "clock":
            return is_output(cell, pin)
        return True

    def is_output(cell, pin):
        return pin in cell["outputs"] or pin.split("[")[0] in {output.split("[")[0] for output in cell["outputs"]}

    energy = {}
    by_cell = {}
    for name, cell in cells.items():
        pins = saif.get(name, {})
        internal_toggles = sum(count for pin, count in pins.items()
                               if pin not in INTERNAL_PINS and internal_pin(cell, pin))
        out_toggles = sum(count for pin, count in pins.items() if pin in cell["outputs"])
        internal = cell["internal"] * duration / internal_toggles if internal_toggles else None
        switching = cell["switching"] * duration / out_toggles if out_toggles else None
        energy[name] = [internal, switching]
        lists = by_cell.setdefault(cell["cell"], [[], []])
        if internal is not None:
            lists[0].append(internal)
        if switching is not None:
            lists[1].append(switching)
    medians = {cell: [float(np.median(values)) if values else 0.0 for values in lists]
               for cell, lists in by_cell.items()}
    for name, values in energy.items():
        fallback = medians.get(cells[name]["cell"], [0.0, 0.0])
        energy[name] = [value if value is not None else fallback[k] for k, value in enumerate(values)]

    columns = len(region_names) * len(CLASSES)

    def pin_weight(instance, pin):
        cell = cells.get(instance)
        region = regions.get(instance)
        if cell is None or region not in region_names or cell["class"] == "pad":
            return None
        internal, switching = energy[instance]
        joules = (internal if internal_pin(cell, pin) else 0.0) + (switching if is_output(cell, pin) else 0.0)
        if joules == 0.0:
            return None
        weight = np.zeros(columns)
        weight[region_names.index(region) * len(CLASSES) + CLASSES.index(cell["class"])] = joules
        return weight

    weights, indices, bits, times, rises, entry_rises = parse_vcd(arguments.vcd, pin_weight)
    if len(rises) < 100:
        fail(f"{len(rises)} clk rises in {arguments.vcd}")
    periods = np.diff(rises)
    if abs(np.median(periods) - PERIOD) > 1e-12:
        fail(f"clk period {np.median(periods) * 1e9:.4f} ns in {arguments.vcd}, expected {PERIOD * 1e9} ns")

    # CHARGE BY CYCLE
    # A change at a falling clk edge belongs to the fall group of its cycle, any other to the rise group.
    cycle = np.searchsorted(rises, times, side="right") - 1
    keep = (cycle >= 0) & (cycle < len(rises) - 1)
    cycle, indices, bits, times = cycle[keep], indices[keep], bits[keep], times[keep]
    offset = times - rises[cycle]
    edge = (np.abs(offset - PERIOD / 2) < 0.1e-9).astype(np.int64)
    cycles = len(rises) - 1
    charges = np.zeros((cycles, len(region_names), len(CLASSES), len(EDGES)))
    for column in range(columns):
        r, c = divmod(column, len(CLASSES))
        for e in range(len(EDGES)):
            chosen = edge == e
            charges[:, r, c, e] = np.bincount(cycle[chosen], weights=weights[indices[chosen], column] * bits[chosen],
                                              minlength=cycles)
    charges *= SCALE / NOMINAL

    # Charge of every cycle by region, class and edge, for a reader of the run.
    with open(os.path.join(arguments.build, f"{arguments.name}_charge.tsv"), "w") as handle:
        handle.write("cycle\trise_ns\t" + "\t".join(f"{region.replace(' ', '_')}_{kind}_{edge}_pc" for region in
                                                     region_names for kind in CLASSES for edge in EDGES) + "\n")
        for n in range(cycles):
            handle.write(f"{n}\t{rises[n] * 1e9:.3f}\t" +
                         "\t".join(f"{value * 1e12:.3f}" for value in charges[n].ravel()) + "\n")

    # JOINS
    # Every in_clk edge carries one entry. The bench's model reaches an entry lag edges after the pads carry
    # it, and prints its FIGURE lines on the next clk edge, so the entries are placed from those lines.
    def edge_before(name):
        ns = figure(arguments.harness_log, name)
        return int(np.searchsorted(entry_rises, ns * 1e-9 + 1e-12, side="right")) - 1

    last_entry = joins[-1][0]
    done_edge = edge_before("join_done_ns")
    lock_offset = edge_before("seg_lock_ns") - (done_edge - (last_entry - lock_entry))
    if abs(lock_offset) > 1:
        fail(f"the bench's lock at entry {lock_entry} lies {lock_offset:+d} in_clk edges from where its joins "
             f"place it")

    def pad_cycle(entry):
        edge = done_edge - lag - (last_entry - entry)
        if edge < 0:
            fail(f"entry {entry} lies before the window")
        return int(np.searchsorted(rises, entry_rises[edge], side="right")) - 1

    symbol = int(round(np.median(np.diff(entry_rises)) / PERIOD))
    run_entry = joins[0][0] - joins[0][1]
    lock = pad_cycle(run_entry)
    join_cycles = [pad_cycle(entry) for entry, _, _ in joins]
    lock_end = join_cycles[-1] + arguments.lock_cycles
    if lock < arguments.pre_lock or lock_end > cycles - arguments.steady - arguments.settle:
        fail(f"the start from cycle {lock} to the last join at cycle {join_cycles[-1]} of {cycles} leaves no room "
             f"for the lock and steady parts")

    # A step is the mean charge of the two symbols after the one that takes it, less that of the two before.
    per_cycle = charges.sum(axis=(1, 2, 3))

    def rise(first, last=None):
        last = first if last is None else last
        return float(per_cycle[last + symbol:last + 3 * symbol].mean() - per_cycle[first - 2 * symbol:first].mean())

    before = float(per_cycle[lock - 2 * symbol:lock].mean())
    total = rise(join_cycles[0], join_cycles[-1])
    if total < START_RISE * before:
        fail(f"no rise across the joins: the charge a cycle rises {total * 1e12:.1f} pC from before the first to "
             f"after the last, under {START_RISE} times the {before * 1e12:.1f} pC before the run starts")
    run_step = rise(lock)
    if run_step < before:
        fail(f"no rise at the run start: the charge a cycle rises {run_step * 1e12:.1f} pC, under the "
             f"{before * 1e12:.1f} pC before it")
    lanes = sum(len(names) for _, _, names in joins)
    steps = [rise(cycle) for cycle in join_cycles]
    ratios = [step / (total * len(names) / lanes) for step, (_, _, names) in zip(steps, joins)]
    misses = [f"entry {entry} ({steps[k] * 1e12:.1f} pC, {ratios[k]:.2f} of its share)"
              for k, (entry, _, _) in enumerate(joins) if not JOIN_LOW <= ratios[k] <= JOIN_HIGH]
    if misses:
        fail(f"the charge a cycle does not rise by its lanes' share of {total * 1e12:.1f} pC at the join of "
             + ", ".join(misses))
    averages = np.convolve(per_cycle, np.ones(10) / 10, mode="valid")
    jumps = averages[10:] - averages[:-10]
    largest = lock + int(np.argmax(jumps[lock - 10:lock_end - 20]))

    # DIE CAPACITANCE AND GRID BY REGION
    # A net's quiet capacitance belongs to the region of its driver, and half of it lies between the rails.
    frequency = 1 / PERIOD
    load = dict.fromkeys(region_names, 0.0)
    switched = dict.fromkeys(region_names, 0.0)
    leakage = dict.fromkeys(region_names, 0.0)
    for name, cell in cells.items():
        region = regions.get(name)
        if region not in region_names or cell["class"] == "pad":
            continue
        load[region] += cell["load"]
        switched[region] += cell["switching"] / (NOMINAL ** 2 * frequency)
        leakage[region] += cell["leakage"] / NOMINAL * SCALE
    total_load = supply_load["pin_capacitance_pf"] + supply_load["wire_capacitance_pf"]
    if abs(sum(load.values()) - total_load) > 0.03 * total_load:
        fail(f"region loads sum to {sum(load.values()) * 1e12:.1f} pF, make supply-figures gives "
             f"{total_load * 1e12:.1f} pF")
    if abs(sum(switched.values()) - supply_load["switched_pf"]) > 0.03 * supply_load["switched_pf"]:
        fail(f"region switched capacitance sums to {sum(switched.values()) * 1e12:.1f} pF, make supply-figures "
             f"gives {supply_load['switched_pf'] * 1e12:.1f} pF")

    model = {}
    decap_total = sum(farads for count, farads in decap.values())
    for region in region_names:
        count, farads = decap[region]
        mean_vdd, worst_vdd = drops["VDD"][region]
        mean_vss, worst_vss = drops["VSS"][region]
        model[region] = {
            "c_decap": max(farads, 1e-15),
            # The decap cells' channels, 284 ohm for each sg13g2_decap_8 of 35.47 fF, so about 10 ps.
            "r_decap": 10.1e-12 / max(farads, 1e-15),
            "damping_share": decap_total / max(farads, 1e-15),
            "c_quiet": max(0.5 * (load[region] - 2 * switched[region]), 1e-15),
            "r_vdd": mean_vdd / ir_current[region],
            "r_vss": mean_vss / ir_current[region],
            "extra": SCALE * (worst_vdd - mean_vdd + worst_vss - mean_vss),
            "static": SCALE * (worst_vdd + worst_vss),
            "leakage": leakage[region],
        }
    c_die = sum(part["c_decap"] + part["c_quiet"] for part in model.values())

    # LOAD CURRENTS
    # The lock part runs from before the run starts through the joins and the LMS updates' onset. The steady
    # part is the end of the window, where full load has reached its level, and its first cycles only settle
    # the model.
    shapes, unplaced = build_shapes(cells, regions, region_names)
    lock_first = lock - arguments.pre_lock
    lock_charges = charges[lock_first:lock_end]
    steady_charges = charges[cycles - arguments.steady - arguments.settle:]
    lock_currents = load_currents(lock_charges, shapes)
    steady_currents = load_currents(steady_charges, shapes)
    lock_time = arguments.pre_lock * PERIOD
    lock_stop = len(lock_charges) * PERIOD
    steady_start = arguments.settle * PERIOD
    steady_stop = len(steady_charges) * PERIOD

    # Each cycle's charge spread evenly over the cycle gives the step without the edge bursts.
    even = np.zeros_like(shapes)
    even[..., :int(round(PERIOD / BIN))] = 1.0
    even /= even.sum(axis=3, keepdims=True)
    smooth_currents = load_currents(lock_charges, even)

    # The lumped step, shared by the regions as the full-load draw, into the same network.
    shares = steady_charges.sum(axis=(0, 2, 3))
    shares = shares / shares.sum()
    lumped_currents = np.zeros_like(smooth_currents)
    lumped_currents[:, int(round(lock_time / BIN)):] = LUMPED_STEP * shares[:, None]

    frequency0, peak_ohm, quality, decay, clock_ohm = resonance(arguments.build, region_names, model,
                                                               f"{arguments.name}_impedance")
    extra = np.array([model[region]["extra"] for region in region_names])
    lumped_times, lumped_waves = simulate(f"{arguments.name}_lumped", arguments.build, region_names, model,
                                          lumped_currents, 0.0, lock_stop)
    step_times, step_waves = simulate(f"{arguments.name}_step", arguments.build, region_names, model,
                                      smooth_currents, 0.0, lock_stop)
    lock_times, lock_waves = simulate(f"{arguments.name}_lock", arguments.build, region_names, model,
                                      lock_currents, 0.0, lock_stop)
    steady_times, steady_waves = simulate(f"{arguments.name}_steady", arguments.build, region_names, model,
                                          steady_currents, 0.0, steady_stop)

    def droop(times, waves, at, span):
        supply = waves.mean(axis=1)
        ahead = (times > at - 10 * PERIOD) & (times < at)
        behind = (times >= at) & (times < at + span)
        return float(supply[ahead].mean() - supply[behind].min())

    # TRUST CHECKS
    failures = []
    lumped_droop = LUMPED_STEP * math.sqrt(LOOP_L / c_die)
    model_droop = droop(lumped_times, lumped_waves, lock_time, 0.5 / frequency0 + PERIOD)
    if abs(model_droop / lumped_droop - 1) > STEP_TOLERANCE:
        failures.append(f"the model's droop on the lumped step is {model_droop * 1e3:.1f} mV against "
                        f"{lumped_droop * 1e3:.1f} mV")
    activity_droop = max(droop(step_times, step_waves, (cycle - lock_first) * PERIOD, 3 * symbol * PERIOD)
                         for cycle in [lock] + join_cycles)

    # The lumped burst is that of full load, so its check takes the first edge of the steady part whose flops
    # reach the full-load level.
    flops_rise = steady_charges[:, :, 1, 0].sum(axis=1)
    level = float(np.median(flops_rise[arguments.settle:]))
    full_edge = next(n for n in range(arguments.settle, len(flops_rise)) if flops_rise[n] >= level)
    edge_time = full_edge * PERIOD
    edge_charge = float(steady_charges[full_edge, :, :3, 0].sum())
    edge_flops = float(flops_rise[full_edge])
    # The lumped burst counts the flops alone, so the flops' part of the edge is held to it.
    if abs(edge_flops / LUMPED_BURST - 1) > BURST_TOLERANCE:
        failures.append(f"the flops draw {edge_flops * 1e9:.3f} nC at the first full-load edge against "
                        f"{LUMPED_BURST * 1e9:.3f} nC")
    capacitance = np.array([model[region]["c_decap"] + model[region]["c_quiet"] for region in region_names])
    supply = steady_waves @ (capacitance / capacitance.sum())
    spread = np.percentile([cell["early"] for cell in cells.values()
                            if cell["class"] == "flop" and cell["early"] is not None], [1, 99])
    ahead = (steady_times >= edge_time) & (steady_times <= edge_time + spread[0])
    behind = (steady_times > edge_time + spread[0]) & (steady_times <= edge_time + spread[1] + 2e-9)
    edge_dip = float(supply[ahead].max() - supply[behind].min())
    dip_lumped = edge_charge / c_die
    if abs(edge_dip / dip_lumped - 1) > BURST_TOLERANCE:
        failures.append(f"first full-load edge dips {edge_dip * 1e3:.1f} mV against its charge over the die's "
                        f"capacitance, {dip_lumped * 1e3:.1f} mV")

    # FIGURES
    def lowest(times, waves, part):
        values = waves[part] - extra
        index = np.unravel_index(np.argmin(values), values.shape)
        return float(values[index]), region_names[index[1]], float(times[part][index[0]])

    lock_part = (lock_times >= lock_time - PERIOD) & (lock_times < lock_stop)
    steady_part = steady_times >= steady_start
    lock_low = lowest(lock_times, lock_waves, lock_part)
    steady_low = lowest(steady_times, steady_waves, steady_part)
    steady_mean = float((steady_waves[steady_part] - extra).mean(axis=0).min())
    full = steady_charges[arguments.settle:].mean(axis=0).sum(axis=0)

    lines = [
        f"TRANSIENT run {arguments.name}: run start at {rises[lock] * 1e9:.3f} ns (entry {run_entry} at the pads, "
        f"{arguments.start} {start_ns:.3f} ns), {len(joins)} joins to cycle {join_cycles[-1] - lock:+d}, lock part "
        f"{-arguments.pre_lock} to {lock_end - lock:+d} cycles, steady part the last {arguments.steady} cycles of "
        f"the window ({(cycles - arguments.steady - lock):+d} to {cycles - lock:+d})",
        f"TRANSIENT model loop {LOOP_L * 1e9:.2f} nH {LOOP_R * 1e3:.0f} mohm, supply {SUPPLY:.3f} V, "
        f"die {c_die * 1e9:.3f} nF (decap {decap_total * 1e9:.3f}, quiet cells "
        f"{sum(p['c_quiet'] for p in model.values()) * 1e9:.3f}), scale {SCALE}",
    ]

    # Each step's slot runs until the next join slot, four symbols on.
    def slot_low(cycle):
        at = (cycle - lock_first) * PERIOD
        slot = (lock_times >= at) & (lock_times < at + 4 * symbol * PERIOD)
        return float((lock_waves[slot] - extra).min())

    lines.append(f"TRANSIENT step run start at cycle +0: {run_step * 1e12:.1f} pC a cycle, "
                 f"lowest {slot_low(lock):.4f} V in its slot")
    for (entry, symbol_number, names), cycle, step, ratio in zip(joins, join_cycles, steps, ratios):
        lines.append(f"TRANSIENT step join of entry {entry} (symbol {symbol_number}, {', '.join(names)}) at cycle "
                     f"{cycle - lock:+d}: {step * 1e12:.1f} pC a cycle, {ratio:.2f} of its lanes' share, "
                     f"lowest {slot_low(cycle):.4f} V in its slot")
    for region in region_names:
        part = model[region]
        lines.append(f"TRANSIENT region {region.replace(' ', '_')} decap_pf {part['c_decap'] * 1e12:.1f} "
                     f"quiet_pf {part['c_quiet'] * 1e12:.1f} r_vdd_ohm {part['r_vdd']:.3f} "
                     f"r_vss_ohm {part['r_vss']:.3f} static_mv {part['static'] * 1e3:.1f} "
                     f"worst_below_mean_mv {part['extra'] * 1e3:.1f}")
    total_energy = sum(cell["internal"] + cell["switching"] for cell in cells.values())
    lines += [
        f"TRANSIENT steady cycle {full.sum() * 1e9:.4f} nC: clock {full[0].sum() * 1e9:.4f}, "
        f"flops {full[1].sum() * 1e9:.4f}, macros {full[2].sum() * 1e9:.4f}, logic {full[3].sum() * 1e9:.4f}; "
        f"in the tree's spread after the rising edge {full[:3, 0].sum() * 1e9:.4f}",
        f"TRANSIENT tree spread {spread[0] * 1e9:.3f} to {spread[1] * 1e9:.3f} ns at the flops' clock pins "
        f"(1% to 99%), energy without an arrival {unplaced / total_energy * 100:.2f}%",
        f"FIGURE transient_lumped_droop_mv {model_droop * 1e3:.1f} lumped {lumped_droop * 1e3:.1f} "
        f"({LUMPED_STEP * 1e3:.1f} mA times sqrt(L/C))",
        f"FIGURE transient_first_edge_nc {edge_charge * 1e9:.4f} flops {edge_flops * 1e9:.4f} "
        f"lumped {LUMPED_BURST * 1e9:.3f} (flops)",
        f"FIGURE transient_first_edge_dip_mv {edge_dip * 1e3:.1f} charge over C {dip_lumped * 1e3:.1f}",
        f"FIGURE transient_start_steps_ma run {run_step / PERIOD * 1e3:.2f} joins "
        + " ".join(f"{step / PERIOD * 1e3:.2f}" for step in steps)
        + f" droop_mv {activity_droop * 1e3:.1f}",
        f"TRANSIENT largest ten-cycle rise in the lock part {jumps[largest - 10] * 1e12:.1f} pC at cycle "
        f"{largest - lock:+d}",
        f"FIGURE transient_resonance_mhz {frequency0 / 1e6:.1f} peak_ohm {peak_ohm:.3f} q {quality:.2f} "
        f"decay_ns {decay * 1e9:.1f} clk_ohm {clock_ohm:.3f}",
        f"FIGURE transient_lock_min_v {lock_low[0]:.4f} region {lock_low[1].replace(' ', '_')} "
        f"at {(lock_low[2] - lock_time) * 1e9:+.2f} ns",
        f"FIGURE transient_steady_min_v {steady_low[0]:.4f} region {steady_low[1].replace(' ', '_')}, "
        f"mean {steady_mean:.4f}",
    ]
    for region_index, region in enumerate(region_names):
        lines.append(f"TRANSIENT lowest {region.replace(' ', '_')} lock "
                     f"{(lock_waves[lock_part, region_index] - extra[region_index]).min():.4f} V steady "
                     f"{(steady_waves[steady_part, region_index] - extra[region_index]).min():.4f} V")
    # The grid's resistance damps the loop in this model. The package loop alone rings for 2L/R.
    package_decay = 2 * LOOP_L / LOOP_R
    spacing = math.ceil(5 * max(decay, package_decay) / SYMBOL)
    lines.append(f"FIGURE transient_group_spacing_symbols {spacing} (five decay times of the package loop "
                 f"alone, {5 * package_decay * 1e9:.0f} ns, against {SYMBOL * 1e9:.1f} ns a symbol)")
    for failure in failures:
        lines.append(f"TRANSIENT FAIL trust: {failure}")
    verdict = "met" if min(lock_low[0], steady_low[0]) >= TARGET else "not met"
    lines.append(f"TRANSIENT target {TARGET:.2f} V: lock {lock_low[0]:.4f} V, steady {steady_low[0]:.4f} V, {verdict}")

    # WHAT-IFS
    # An offset moves every path from a later region into an earlier one closer to its setup limit.
    setup = {}
    for launch, capture, slack in read_table(arguments.region_setup, ["launch", "capture", "slack_ns"]):
        if launch in region_names and capture in region_names:
            setup[(launch, capture)] = float(slack)
    if not setup:
        fail(f"no region pair in {arguments.region_setup}")
    if not failures:
        for resistance in arguments.damping:
            name = f"{arguments.name}_damped_{int(round(resistance * 1000))}m"
            f0, _, q, tau, clk_ohm = resonance(arguments.build, region_names, model, name + "_ac", resistance)
            results = []
            for part_name, currents, stop, part in (("lock", lock_currents, lock_stop, lock_part),
                                                    ("steady", steady_currents, steady_stop, steady_part)):
                times, waves = simulate(f"{name}_{part_name}", arguments.build, region_names, model, currents,
                                        0.0, stop, resistance)
                results.append(float((waves[part] - extra).min()))
            lines.append(f"WHATIF damped decap {resistance:.3f} ohm: q {q:.2f} at {f0 / 1e6:.1f} MHz, decay "
                         f"{tau * 1e9:.1f} ns, clk_ohm {clk_ohm:.3f}, lock {results[0]:.4f} V, steady {results[1]:.4f} V")
        order = list(np.argsort(-steady_charges.sum(axis=(0, 2, 3))))
        for step in arguments.offsets:
            offsets = np.zeros(len(region_names))
            for rank, r in enumerate(order[:3]):
                offsets[r] = rank * step * 1e-9
            name = f"{arguments.name}_offset_{int(round(step * 1000))}p"
            results = []
            for part_name, part_charges, stop, part in (("lock", lock_charges, lock_stop, lock_part),
                                                        ("steady", steady_charges, steady_stop, steady_part)):
                times, waves = simulate(f"{name}_{part_name}", arguments.build, region_names, model,
                                        load_currents(part_charges, shapes, offsets), 0.0, stop)
                results.append(float((waves[part] - extra).min()))
            described = ", ".join(f"{region_names[r]} +{offsets[r] * 1e9:.2f} ns" for r in order[:3])
            shifted = {region_names[r]: offsets[r] * 1e9 for r in range(len(region_names))}
            slack = min(value + shifted[capture] - shifted[launch] for (launch, capture), value in setup.items())
            lines.append(f"WHATIF clock offset {described}: lock {results[0]:.4f} V, steady {results[1]:.4f} V, "
                         f"worst clk setup {min(setup.values()):+.3f} ns becomes {slack:+.3f} ns")

    report = "\n".join(lines)
    print(report)
    with open(os.path.join(arguments.build, f"{arguments.name}.txt"), "w") as handle:
        handle.write(report + "\n")
    if failures:
        fail(f"{len(failures)} trust checks failed, so no figure of this run can be used")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window_command = commands.add_parser("window")
    window_command.add_argument("--log", required=True)
    window_command.add_argument("--start", required=True)
    window_command.add_argument("--before", type=int, required=True)
    window_command.add_argument("--after", type=int, required=True)
    run_command = commands.add_parser("run")
    for option in ("vcd", "harness-log", "activity-log", "start", "cells", "regions", "decap", "supply-load",
                   "saif", "ir", "instance-power", "region-setup", "build", "name"):
        run_command.add_argument(f"--{option}", required=True)
    run_command.add_argument("--pre_lock", type=int, default=50)
    run_command.add_argument("--lock-cycles", type=int, default=300)
    run_command.add_argument("--steady", type=int, default=500)
    run_command.add_argument("--settle", type=int, default=100)
    run_command.add_argument("--damping", type=float, nargs="*", default=[])
    run_command.add_argument("--offsets", type=float, nargs="*", default=[])
    arguments = parser.parse_args()
    try:
        window(arguments) if arguments.command == "window" else run(arguments)
    except Failure as failure:
        print(f"TRANSIENT FAIL: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
