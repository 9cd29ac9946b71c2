#!/usr/bin/env python3
import argparse
import bisect
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

VOLTAGE = 1.2
SLEW_TARGET_NS = 0.090
NEAR_CRITICAL_NS = 0.15
GATING_MARGIN_NS = 0.5
GATING_MIN_BITS = 16
RARE_LOAD = 0.25
EVERY_CYCLE = 0.95
SIZES = ["sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw", "internal_power_mw", "switching_power_mw"]

ROLE_ORDER = ["root/trunk", "delay", "leaf", "split", "gated tree, rebuilt", "gated tree, builder", "sram",
              "clk_reg tree", "dummy load", "clock gate"]


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing input {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# LIBERTY
# Only what the estimate needs: pin capacitance, direction and function, output transition and internal energy.

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\'*&|^]+|[(){}:;,]|\S')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    yield from TOKEN.findall(text)


def parse_group(tokens, position):
    items = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return items, position + 1
        name = token
        if tokens[position + 1] == ":":
            end = tokens.index(";", position + 2)
            items.append((name, "attr", " ".join(tokens[position + 2:end]).strip('"')))
            position = end + 1
            continue
        if tokens[position + 1] != "(":
            fail(f"Liberty: unexpected token {token!r}")
        end = tokens.index(")", position + 2)
        arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
        if tokens[end + 1] == "{":
            body, position = parse_group(tokens, end + 2)
            items.append((name, arguments, body))
        else:
            items.append((name, "complex", arguments))
            position = end + 2 if tokens[end + 1] == ";" else end + 1
    return items, position


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", " ".join(text).replace('"', " ").strip()) if value]


class Table:
    def __init__(self, body):
        values = {name: data for name, kind, data in body if kind == "complex"}
        self.slews = numbers(values["index_1"]) if "index_1" in values else [0.0]
        self.loads = numbers(values["index_2"]) if "index_2" in values else [0.0]
        flat = numbers(values["values"])
        width = len(self.loads)
        self.values = [flat[row * width:(row + 1) * width] for row in range(len(self.slews))]

    @staticmethod
    def locate(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])

    def at(self, slew, load):
        low_row, high_row, row_weight = self.locate(self.slews, slew)
        low_column, high_column, column_weight = self.locate(self.loads, load)

        def row(index):
            values = self.values[index]
            return values[low_column] + column_weight * (values[high_column] - values[low_column])
        return row(low_row) + row_weight * (row(high_row) - row(low_row))


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.pins = {}
        for item_name, arguments, pin_body in body:
            if item_name != "pin" or not isinstance(pin_body, list):
                continue
            pin = {"capacitance": 0.0, "direction": "", "function": "", "energy": [], "transition": []}
            for key, kind, value in pin_body:
                if kind == "attr" and key in ("capacitance", "direction", "function"):
                    pin[key] = float(value) if key == "capacitance" else value
                elif key == "internal_power" and isinstance(value, list):
                    tables = {group: Table(table) for group, _, table in value if group in ("rise_power", "fall_power")}
                    attributes = {name: data for name, kind2, data in value if kind2 == "attr"}
                    if "rise_power" in tables and "fall_power" in tables:
                        pin["energy"].append((attributes.get("related_pin", ""), attributes.get("when", ""), tables))
                elif key == "timing" and isinstance(value, list):
                    tables = {group: Table(table) for group, _, table in value
                              if group in ("rise_transition", "fall_transition")}
                    if len(tables) == 2:
                        pin["transition"].append(tables)
            self.pins[arguments[0]] = pin

    def output(self):
        return next(name for name, pin in self.pins.items() if pin["direction"] == "output")

    def energy(self, slew, load_pf):
        """Internal energy of one full cycle (one rise and one fall at the output), pJ."""
        entries = self.pins[self.output()]["energy"]
        if not entries:
            fail(f"Liberty: {self.name} has no internal power")
        rise = sum(tables["rise_power"].at(slew, load_pf) for _, _, tables in entries) / len(entries)
        fall = sum(tables["fall_power"].at(slew, load_pf) for _, _, tables in entries) / len(entries)
        return rise + fall

    def transition(self, slew, load_pf):
        tables = self.pins[self.output()]["transition"][0]
        return max(tables["rise_transition"].at(slew, load_pf), tables["fall_transition"].at(slew, load_pf))

    def input_capacitance(self):
        return next(pin["capacitance"] for pin in self.pins.values() if pin["direction"] == "input")


def read_liberty(path):
    tokens = list(liberty_tokens(need(path).read_text()))
    if tokens[:2] != ["library", "("]:
        fail(f"{path}: not a Liberty library")
    start = tokens.index("{") + 1
    body, _ = parse_group(tokens, start)
    cells = {}
    for name, arguments, cell_body in body:
        if name == "cell" and isinstance(cell_body, list):
            cells[arguments[0]] = Cell(arguments[0], cell_body)
    return cells


# Liberty functions, for the hold path of a register with an enable
def boolean(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"Liberty function {text!r} does not parse")
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [term()]
        while peek() in ("+", "|"):
            take()
            terms.append(term())
        return lambda values: any(part(values) for part in terms)

    def term():
        factors = [factor()]
        operators = []
        while peek() not in (None, ")", "+", "|"):
            operators.append("^" if peek() == "^" else "&")
            if peek() in ("*", "&", "^"):
                take()
            factors.append(factor())

        def evaluate(values):
            result = factors[0](values)
            for operator, part in zip(operators, factors[1:]):
                result = (result != part(values)) if operator == "^" else (result and part(values))
            return result
        return evaluate

    def factor():
        token = take()
        if token == "!":
            inner = factor()
            result = lambda values: not inner(values)
        elif token == "(":
            result = expression()
            if take() != ")":
                fail(f"Liberty function {text!r} does not parse")
        elif token in ("0", "1"):
            constant = token == "1"
            result = lambda values: constant
        else:
            result = lambda values, name=token: values[name]
        while peek() == "'":
            take()
            previous = result
            result = lambda values, inner=previous: not inner(values)
        return result

    function = expression()
    if position != len(tokens):
        fail(f"Liberty function {text!r} does not parse")
    return function


# SIGN-OFF OUTPUTS

def read_report(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES + ["setup_slack_func_slow_1p08V_125C_ns"] if name not in figures]
    if missing:
        fail(f"report.json has no {', '.join(missing)}")
    return report


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    power = {}
    with path.open() as lines:
        header = next(lines).rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: line does not parse: {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total is not the sum of its parts")
            power[plain(fields[0])] = (fields[1], internal, switching, leakage, total)
    return power


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    activity = {}
    trailer = False
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            match = ACTIVITY.match(line.rstrip("\n"))
            if match and not trailer:
                try:
                    activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: line does not parse: {line.strip()!r}")
            elif line.startswith("foreach ") and activity:
                trailer = True
            elif not trailer:
                fail(f"{path}:{number}: line does not parse: {line.strip()!r}")
    if not trailer:
        fail(f"{path}: ends before the command that applies the activity")
    return activity


# OPENROAD
def run_openroad(folder, database, build, level):
    script = Path(__file__).with_name("power_table.tcl")
    need(script)
    jobs = []
    for corner, connectivity in (("typ_1p20V_25C", "1"), ("slow_1p08V_125C", "0")):
        need(folder / "parasitics" / f"{corner}.spef")
        output = build / f"{level}_{corner}.tsv"
        if output.exists():
            output.unlink()
        environment = dict(os.environ, POWER_SIGNOFF=str(folder), POWER_DATABASE=str(database),
                           POWER_CORNER=corner, POWER_OUTPUT=str(output), POWER_CONNECTIVITY=connectivity)
        log = open(build / f"{level}_{corner}.log", "w")
        command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)]
        try:
            process = subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"cannot start openroad: {error}")
        jobs.append((corner, output, log, process))
    results = {}
    for corner, output, log, process in jobs:
        try:
            code = process.wait(timeout=1800)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"openroad at {corner} timed out")
        log.close()
        if code != 0:
            fail(f"openroad at {corner} exited with {code}, see {log.name}")
        results[corner] = read_session(output)
    return results


def read_session(path):
    session = {"clock": {}, "register": {}, "instance": {}}
    ended = False
    with need(path).open() as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "corner" and len(fields) == 3:
                    session["corner"] = fields[1]
                    session["worst_setup_ns"] = float(fields[2]) * 1e9
                elif kind == "clock" and len(fields) == 8:
                    slew, load = float(fields[5]), float(fields[7])
                    session["clock"][plain(fields[1])] = {
                        "cell": fields[2], "clocks": fields[3], "input": fields[4], "slew": slew,
                        "net": plain(fields[6]), "load_pf": load * 1e12}
                elif kind == "register" and len(fields) == 6:
                    session["register"][plain(fields[1])] = {
                        "cell": fields[2], "clocks": fields[3],
                        "launch": float(fields[4]) if fields[4] != "INF" else None,
                        "capture": float(fields[5]) if fields[5] != "INF" else None}
                elif kind == "instance" and len(fields) >= 3 and (len(fields) - 3) % 3 == 0:
                    pins = {}
                    for at in range(3, len(fields), 3):
                        pins[fields[at]] = (fields[at + 1], plain(fields[at + 2]))
                    session["instance"][plain(fields[1])] = (fields[2], pins)
                elif kind == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path}:{number}: line does not parse: {line.strip()[:120]!r}")
    if not ended:
        fail(f"{path}: output ends early")
    return session


# GROUPING
def group_name(instance):
    base = re.sub(r"\$_[A-Z0-9_]+$", "", instance)
    base = re.sub(r"(\[\d+\])+$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


def yosys_type(instance):
    match = re.search(r"\$_([A-Z]+)_[A-Z0-9]+_$", instance)
    return match.group(1) if match else ""


def clock_role(name, cell, clocks, gated_below):
    if name.startswith("clkload"):
        return "dummy load"
    if re.match(r"sg13g2_s?lgcp_", cell):
        return "clock gate"
    if "sram" in name:
        return "sram"
    if clocks == "clk_reg":
        return "clk_reg tree"
    if name.startswith("clkbuf_gate_"):
        return "gated tree, rebuilt"
    if gated_below:
        return "gated tree, builder"
    if name.startswith("clkbuf_split_"):
        return "split"
    if name.startswith("delaybuf_"):
        return "delay"
    if name.startswith("clkbuf_leaf_"):
        return "leaf"
    return "root/trunk"


class Design:
    def __init__(self, folder, database, build, level):
        self.report = read_report(folder)
        self.power = read_instances(folder)
        self.activity = read_activity(folder)
        sessions = run_openroad(folder, database, build, level)
        self.typ = sessions["typ_1p20V_25C"]
        self.slow = sessions["slow_1p08V_125C"]
        self.signoff_wns = self.report["figures"]["setup_slack_func_slow_1p08V_125C_ns"]
        self.wns = self.slow["worst_setup_ns"]
        if abs(self.wns - self.signoff_wns) > 0.0005:
            fail(f"slow-corner setup slack {self.wns:.4f} ns differs from sign-off's {self.signoff_wns:.4f} ns")
        self.rate = {clock: self.pin_activity(clock)[0] for clock in ("clk_dsp", "clk_reg")}
        self.instances = self.typ["instance"]
        missing = [name for name in self.instances if name not in self.power]
        if missing:
            fail(f"{len(missing)} instances of the database are not in instances.tsv, such as {missing[0]}")
        self.loads = defaultdict(list)
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, (direction, net) in pins.items():
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def clock_rate(self, clocks):
        return self.rate["clk_reg" if clocks == "clk_reg" else "clk_dsp"]

    def pin_activity(self, pin):
        if pin not in self.activity:
            fail(f"activity.tcl has no activity for {pin}")
        return self.activity[pin]

    def net_of(self, instance, pin):
        return self.instances[instance][1].get(pin, (None, None))[1]


# CLOCK NETWORK
def clock_network(design):
    gate_outputs = set()
    for name, record in design.typ["clock"].items():
        if record["input"] == "CLK":
            gate_outputs.add(record["net"])
    below = set()
    queue = list(gate_outputs)
    while queue:
        net = queue.pop()
        for instance, pin in design.loads.get(net, []):
            if instance in design.typ["clock"] and instance not in below:
                below.add(instance)
                output = design.typ["clock"][instance]["net"]
                if output != "-" and output not in gate_outputs:
                    queue.append(output)
    buffers = {}
    for name, record in design.typ["clock"].items():
        clocks = record["clocks"]
        rate = design.pin_activity(f"{name}.{record['input']}")[0]
        clock_rate = design.clock_rate(clocks)
        slow = design.slow["clock"].get(name)
        if slow is None:
            fail(f"{name} is in the clock network at typ but not at slow")
        net = record["net"]
        registers = [instance for instance, pin in design.loads.get(net, [])
                     if instance in design.typ["register"] and pin == "CLK"]
        buffers[name] = {
            **record, "name": name, "rate": rate, "every": rate >= EVERY_CYCLE * clock_rate,
            "role": clock_role(name, record["cell"], clocks, name in below),
            "power": design.power[name][4], "internal": design.power[name][1],
            "slow_slew": slow["slew"], "slow_load_pf": slow["load_pf"],
            "parent": design.net_of(name, record["input"]), "registers": registers,
            "loads": design.loads.get(net, []) if net != "-" else []}
    return buffers


def print_figures(design):
    figures = design.report["figures"]
    print("POWER BY GROUP (report.json, typical corner, workload activity)")
    for name in FIGURES:
        print(f"  {name:<26}{figures[name]:9.3f}")
    total = sum(record[4] for record in design.power.values()) * 1e3
    print(f"  {'instances.tsv total':<26}{total:9.3f}")
    print()


def print_clock_network(design, buffers):
    print(f"CLOCK NETWORK (every cycle: input toggle rate at least {EVERY_CYCLE:.2f} of the clock's, "
          f"clk_dsp {design.rate['clk_dsp']:.4g}/s, clk_reg {design.rate['clk_reg']:.4g}/s; load at typ)")
    print(f"  {'role':<21}{'cell':<16}{'count':>6}{'every':>6}{'gated':>6}{'power_mw':>10}{'load_ff':>9}"
          f"{'uw_each':>9}{'regs_each':>10}")
    rows = defaultdict(list)
    for record in buffers.values():
        rows[(record["role"], record["cell"])].append(record)
    total = 0.0
    for role in ROLE_ORDER:
        for (row_role, cell), records in sorted(rows.items(), key=lambda item: -len(item[1])):
            if row_role != role:
                continue
            count = len(records)
            every = sum(record["every"] for record in records)
            power = sum(record["power"] for record in records) * 1e3
            load = sum(record["load_pf"] for record in records) / count * 1e3
            registers = sum(len(record["registers"]) for record in records) / count
            total += power
            print(f"  {role:<21}{cell:<16}{count:6d}{every:6d}{count - every:6d}{power:10.3f}{load:9.1f}"
                  f"{power / count * 1e3:9.2f}{registers:10.2f}")
    print(f"  {'total':<37}{len(buffers):6d}{'':12}{total:10.3f}   (clock_power_mw "
          f"{design.report['figures']['clock_power_mw']:.3f})")
    registers = design.typ["register"]
    clocked = defaultdict(int)
    for name, record in registers.items():
        rate = design.clock_rate(record["clocks"])
        every = design.pin_activity(f"{name}.CLK")[0] >= EVERY_CYCLE * rate
        clocked[(record["clocks"], every)] += 1
    print(f"  registers: {len(registers)}, clk_dsp every cycle {clocked[('clk_dsp', True)]}, clk_dsp behind a gate "
          f"{clocked[('clk_dsp', False)]}, clk_reg {clocked[('clk_reg', True)] + clocked[('clk_reg', False)]}")
    leaves = [record for record in buffers.values() if record["role"] == "leaf" and record["every"]]
    kinds = defaultdict(int)
    for record in leaves:
        for instance, pin in record["loads"]:
            if instance in registers:
                kinds["registers"] += 1
            elif instance in buffers:
                kinds[buffers[instance]["role"] + "s"] += 1
            else:
                kinds["other"] += 1
    text = ", ".join(f"{kind} {count / len(leaves):.2f}"
                     for kind, count in sorted(kinds.items(), key=lambda item: -item[1]))
    print(f"  loads of an every-cycle leaf, mean of {len(leaves)}: {text}")
    print()


# REGISTER GROUPS
def hold_path_load(design, functions, instance):
    """Fraction of cycles in which the register loads, from the select of its hold path, or None."""
    cell, pins = design.instances[instance]
    q_nets = {pins["Q"][1]} if "Q" in pins else set()
    queue = list(q_nets)
    while queue:
        net = queue.pop()
        for load, pin in design.loads.get(net, []):
            load_cell = design.instances[load][0]
            if re.match(r"sg13g2_(buf|inv)_", load_cell):
                output = [data[1] for data in design.instances[load][1].values() if data[0] == "OUTPUT"]
                for next_net in output:
                    if next_net not in q_nets:
                        q_nets.add(next_net)
                        queue.append(next_net)
    frontier = [pins["D"][1]] if "D" in pins else []
    for depth in range(3):
        following = []
        for net in frontier:
            driver = design.drivers.get(net)
            if driver is None:
                continue
            gate, output = driver
            gate_cell, gate_pins = design.instances[gate]
            inputs = {pin: data[1] for pin, data in gate_pins.items() if data[0] == "INPUT"}
            fed = [pin for pin, input_net in inputs.items() if input_net in q_nets]
            if fed and gate_cell in functions:
                return select_probability(design, functions[gate_cell], gate, inputs, fed[0])
            if fed:
                return None
            following.extend(inputs.values())
        frontier = following
    return None


def select_probability(design, function, gate, inputs, q_pin):
    others = [pin for pin in inputs if pin != q_pin]
    sensitive = []
    for bits in range(1 << len(others)):
        values = {pin: bool(bits >> index & 1) for index, pin in enumerate(others)}
        if function({**values, q_pin: False}) != function({**values, q_pin: True}):
            sensitive.append(values)
    for pin in others:
        for level in (True, False):
            if sensitive and all(values[pin] == level for values in sensitive) and \
                    len(sensitive) == 1 << (len(others) - 1):
                duty = design.pin_activity(f"{gate}.{pin}")[1]
                hold = duty if level else 1.0 - duty
                return 1.0 - hold, source(design, inputs[pin])
    return None


def source(design, net):
    """The cell behind buffers and inverters that drives a net."""
    for _ in range(20):
        driver = design.drivers.get(net)
        if driver is None:
            return net
        cell, pins = design.instances[driver[0]]
        if not re.match(r"sg13g2_(buf|inv)_", cell):
            return driver[0]
        net = pins["A"][1]
    return net


def register_groups(design, buffers, functions):
    groups = defaultdict(list)
    for name, record in design.typ["register"].items():
        slow = design.slow["register"].get(name)
        if slow is None:
            fail(f"{name} is a register at typ but not at slow")
        clocks = record["clocks"]
        clock_rate = design.clock_rate(clocks)
        cycles = clock_rate / 2
        clock_activity = design.pin_activity(f"{name}.CLK")[0]
        every = clock_activity >= EVERY_CYCLE * clock_rate
        q_change = design.pin_activity(f"{name}.Q")[0] / cycles if f"{name}.Q" in design.activity else 0.0
        if not every:
            load, method = clock_activity / clock_rate, "gate"
        elif yosys_type(name).endswith("E"):
            found = hold_path_load(design, functions, name)
            if found is None:
                load, method = q_change, "q"
            else:
                (load, select), method = found, "mux"
        else:
            load, method = 1.0, "none"
        if method != "mux":
            select = None
        leaf = design.drivers.get(design.net_of(name, "CLK"), (None,))[0]
        leaf_share = 0.0
        if leaf in buffers and buffers[leaf]["every"]:
            leaf_share = buffers[leaf]["power"] / max(len(buffers[leaf]["loads"]), 1)
        _, internal, switching, leakage, total = design.power[name]
        groups[group_name(name)].append({
            "name": name, "clock": clocks, "every": every, "load": load, "method": method, "q_change": q_change,
            "q_rate": q_change * cycles, "d_rate": design.activity.get(f"{name}.D", (0.0, 0.0))[0],
            "internal": internal, "power": total, "launch": slow["launch"], "capture": slow["capture"],
            "leaf": leaf, "leaf_share": leaf_share, "select": select})
    return groups


def clock_pin_power(groups):
    """Internal power of a register clocked every cycle whose D and Q never change: its clock pin alone."""
    idle = [bit["internal"] for bits in groups.values() for bit in bits
            if bit["every"] and bit["clock"] == "clk_dsp" and bit["q_rate"] == 0 and bit["d_rate"] == 0]
    if len(idle) < 10:
        fail(f"only {len(idle)} idle registers clocked every cycle, too few to price a clock pin")
    return sum(idle) / len(idle), len(idle)


def summarise(bits):
    every = sum(bit["every"] for bit in bits)
    methods = sorted({bit["method"] for bit in bits})
    loaded = [bit["load"] for bit in bits]
    launches = [bit["launch"] for bit in bits if bit["launch"] is not None]
    captures = [bit["capture"] for bit in bits if bit["capture"] is not None]
    selects = [group_name(bit["select"]) for bit in bits if bit["select"]]
    return {
        "bits": len(bits), "clock": bits[0]["clock"],
        "clocked": "every" if every == len(bits) else "gated" if every == 0 else f"{every}/{len(bits)}",
        "power_mw": sum(bit["power"] for bit in bits) * 1e3,
        "load": sum(loaded) / len(loaded), "method": "+".join(methods),
        "q_change": max(bit["q_change"] for bit in bits),
        "launch": min(launches) if launches else None, "capture": min(captures) if captures else None,
        "leaf_share_mw": sum(bit["leaf_share"] for bit in bits) * 1e3,
        "select": max(selects, key=selects.count) if selects else "-"}


def slack_text(value):
    return f"{value:8.3f}" if value is not None else f"{'-':>8}"


def print_register_groups(design, groups, minimum_bits):
    summaries = {name: summarise(bits) for name, bits in groups.items()}
    shown = [name for name in summaries if summaries[name]["bits"] >= minimum_bits]
    print(f"REGISTER GROUPS ({sum(len(bits) for bits in groups.values())} registers in {len(groups)} groups, "
          f"{len(shown)} of {minimum_bits} bits or more shown; slack at slow_1p08V_125C, func, worst "
          f"{design.wns:.3f} ns)")
    print("  load: fraction of cycles that take new data. method mux: duty of the hold-path select at D; gate: clock "
          "gate opening; none: no enable, loads every cycle; q: enable not traced, fraction of cycles in which Q "
          "changes (lower bound); mux+q: bits of both kinds; q_change: most active bit")
    width = max([len(name) for name in shown] + [5])
    print(f"  {'group':<{width}}{'bits':>5} {'clock':<8}{'clocked':>8}{'power_mw':>9}{'load':>7} "
          f"{'method':<7}{'q_change':>9}{'launch':>8}{'capture':>8}")
    for name in sorted(shown, key=lambda name: -summaries[name]["power_mw"]):
        row = summaries[name]
        print(f"  {name:<{width}}{row['bits']:5d} {row['clock']:<8}{row['clocked']:>8}{row['power_mw']:9.3f}"
              f"{row['load']:7.3f} {row['method']:<7}{row['q_change']:9.4f}{slack_text(row['launch'])}"
              f"{slack_text(row['capture'])}")
    print()
    return summaries


def print_candidates(design, summaries, buffers, clock_pin_w, idle_count):
    gates = [record for record in buffers.values() if record["role"] == "clock gate" and record["every"]]
    gate_w = sum(record["power"] for record in gates) / len(gates) if gates else 0.0
    print(f"CLOCK GATING CANDIDATES (groups of {GATING_MIN_BITS} bits or more clocked every cycle; "
          f"no gate within {GATING_MARGIN_NS} ns of the worst slack, {design.wns:.3f} ns; rare load at most "
          f"{RARE_LOAD})")
    print(f"  clock-pin internal power of a register clocked every cycle: {clock_pin_w * 1e6:.2f} uW "
          f"(mean of {idle_count} registers whose D and Q never change); a clock gate running every cycle: "
          f"{gate_w * 1e6:.2f} uW")
    print("  saving: (clock-pin power of the bits + their leaf share) x (1 - load) - one gate; margin: launch slack "
          "above the worst; select: source of the hold-path select")
    rows = [name for name, row in summaries.items() if row["bits"] >= GATING_MIN_BITS and row["clocked"] == "every"]
    width = max([len(name) for name in rows] + [5])
    print(f"  {'group':<{width}}{'bits':>5}{'power_mw':>9}{'load':>7} {'method':<7}{'q_change':>9}{'launch':>8}"
          f"{'margin':>8}{'saving_mw':>10}  {'verdict':<31}select")
    for name in sorted(rows, key=lambda name: -summaries[name]["power_mw"]):
        row = summaries[name]
        margin = row["launch"] - design.wns if row["launch"] is not None else None
        scale = design.clock_rate(row["clock"]) / design.rate["clk_dsp"]
        saving = (row["bits"] * clock_pin_w * 1e3 * scale + row["leaf_share_mw"]) * (1 - row["load"]) - \
            gate_w * 1e3 * scale
        if row["method"] == "none":
            verdict = "no: loads every cycle"
        elif row["load"] > RARE_LOAD:
            verdict = "no: loads often"
        elif margin is not None and margin < GATING_MARGIN_NS:
            verdict = "no: launches near worst slack"
        else:
            verdict = "candidate"
        saving_text = f"{saving:10.3f}" if row["method"] != "none" else f"{'-':>10}"
        print(f"  {name:<{width}}{row['bits']:5d}{row['power_mw']:9.3f}{row['load']:7.3f} {row['method']:<7}"
              f"{row['q_change']:9.4f}{slack_text(row['launch'])}{slack_text(margin)}{saving_text}  "
              f"{verdict:<31}{row['select']}")
    print()


# CLOCK TREE SIZING ESTIMATE
def print_sizing(design, buffers, libraries):
    typ_cells, slow_cells = libraries
    registers = design.slow["register"]
    limit = design.wns + NEAR_CRITICAL_NS

    def near_critical(record):
        for name in record["registers"]:
            for slack in (registers[name]["launch"], registers[name]["capture"]):
                if slack is not None and slack < limit:
                    return True
        return False

    state = {name: dict(record) for name, record in buffers.items()}
    for record in state.values():
        record["present"] = True

    def model(record):
        if not record["present"]:
            return 0.0
        cell = typ_cells[record["cell"]]
        energy = cell.energy(record["slew"], record["load_pf"]) * 1e-12
        toggles = record["rate"]
        return toggles / 2 * energy + 0.5 * record["load_pf"] * 1e-12 * VOLTAGE ** 2 * toggles

    def total():
        return sum(model(record) for record in state.values()) * 1e3

    def resize(name, cell):
        record = state[name]
        parent = state.get(design.drivers.get(record["parent"], (None,))[0])
        if parent is not None:
            parent["load_pf"] += typ_cells[cell].input_capacitance() - typ_cells[record["cell"]].input_capacitance()
            parent["slow_load_pf"] += slow_cells[cell].input_capacitance() - \
                slow_cells[record["cell"]].input_capacitance()
        record["cell"] = cell

    def remove(name):
        record = state[name]
        parent = state.get(design.drivers.get(record["parent"], (None,))[0])
        if parent is not None:
            parent["load_pf"] -= typ_cells[record["cell"]].input_capacitance()
            parent["slow_load_pf"] -= slow_cells[record["cell"]].input_capacitance()
        record["present"] = False

    def smallest(record, sizes):
        for cell in sizes:
            if slow_cells[cell].transition(record["slow_slew"], record["slow_load_pf"]) <= SLEW_TARGET_NS:
                return cell
        return "sg13g2_buf_16"

    modelled = total()
    measured = sum(record["power"] for record in buffers.values()) * 1e3
    print(f"CLOCK TREE SIZING ESTIMATE (typ Liberty energy at each cell's slew and load, slow-corner slew target "
          f"{SLEW_TARGET_NS * 1e3:.0f} ps, clk_dsp only)")
    print(f"  model of the clock network {modelled:.3f} mW against instances.tsv {measured:.3f} mW")
    leaves = [record for record in buffers.values() if record["role"] == "leaf" and record["every"]]
    mean_load = sum(record["load_pf"] for record in leaves) / max(len(leaves), 1)
    mean_slew = sum(record["slew"] for record in leaves) / max(len(leaves), 1)
    energies = ", ".join(f"{cell[7:]} {typ_cells[cell].energy(mean_slew, mean_load):.3f}"
                         for cell in ("sg13g2_buf_16", "sg13g2_buf_8", "sg13g2_buf_4", "sg13g2_buf_2"))
    capacitances = ", ".join(f"{cell[7:]} {typ_cells[cell].input_capacitance() * 1e3:.1f}"
                             for cell in ("sg13g2_buf_16", "sg13g2_buf_8", "sg13g2_buf_4", "sg13g2_buf_2"))
    print(f"  energy per cycle at the mean leaf load ({mean_load * 1e3:.1f} fF, {mean_slew * 1e3:.0f} ps), pJ: "
          f"{energies}")
    print(f"  input capacitance, fF: {capacitances}")

    def step(label, names, choose):
        before = total()
        chosen = defaultdict(int)
        for name in names:
            cell = choose(state[name])
            chosen[cell] += 1
            if cell == "removed":
                remove(name)
            elif cell != state[name]["cell"]:
                resize(name, cell)
        saving = before - total()
        text = ", ".join(f"{count} {cell.replace('sg13g2_', '')}" for cell, count in sorted(chosen.items()))
        print(f"  {label:<44}{len(names):5d} -> {text:<40}{saving:8.3f} mW")
        return saving

    savings = []
    dsp = [name for name, record in buffers.items() if record["clocks"] == "clk_dsp" and record["every"]]
    leaf_names = [name for name in dsp if buffers[name]["role"] == "leaf" and buffers[name]["cell"] == "sg13g2_buf_16"]

    def leaf_size(record):
        return smallest(record, SIZES[1:] if near_critical(record) else SIZES)
    savings.append(step("(i) leaves buf_16 (buf_8 near the worst slack)", leaf_names, leaf_size))
    critical = sum(near_critical(buffers[name]) for name in leaf_names)
    print(f"      {critical} leaves hold a register within {NEAR_CRITICAL_NS} ns of the worst slack")

    # Internal buffers are sized from the leaves up, so each sees its new load.
    def depth(name):
        levels = 0
        while True:
            driver = design.drivers.get(state[name]["parent"], (None,))[0]
            if driver not in state:
                return levels
            name = driver
            levels += 1
    trunk = sorted([name for name in dsp if buffers[name]["role"] in ("root/trunk", "delay")], key=depth,
                   reverse=True)
    savings.append(step("(ii) tree-internal and delay buffers by load", trunk, lambda record: smallest(record, SIZES)))
    splits = [name for name in dsp if buffers[name]["role"] == "split"]
    savings.append(step("(ii) split buffers by load", splits, lambda record: smallest(record, SIZES)))
    dummies = [name for name in dsp if buffers[name]["role"] == "dummy load"]
    shrink_before = total()
    for name in dummies:
        if state[name]["cell"] != "sg13g2_inv_1":
            resize(name, "sg13g2_inv_1")
    shrunk = shrink_before - total()
    for name in dummies:
        if state[name]["cell"] != buffers[name]["cell"]:
            resize(name, buffers[name]["cell"])
    print(f"  {'(iii) dummy loads shrunk to inv_1':<44}{len(dummies):5d}{'':44}{shrunk:8.3f} mW")
    savings.append(step("(iii) dummy loads removed", dummies, lambda record: "removed"))
    print(f"  {'total of (i), (ii) and (iii) removed':<93}{sum(savings):8.3f} mW")
    print(f"  power_mw {design.report['figures']['power_mw']:.3f} -> about "
          f"{design.report['figures']['power_mw'] - sum(savings):.3f} mW")
    print()


def main():
    parser = argparse.ArgumentParser(description="Power by group, clock network and register groups of a level.")
    parser.add_argument("signoff", type=Path, help="sign-off folder of the level, such as build/signoff/ttdbf")
    parser.add_argument("database", type=Path, help="routed database of the level")
    parser.add_argument("--build", type=Path, default=Path("build/power_table"), help="folder for OpenROAD output")
    parser.add_argument("--min-bits", type=int, default=1, help="smallest register group listed")
    arguments = parser.parse_args()
    try:
        folder = arguments.signoff.resolve()
        database = need(arguments.database).resolve()
        for variable in ("FLOW_HOME", "PDK_ROOT"):
            if variable not in os.environ:
                fail(f"{variable} is not set")
        library = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lib"
        typ_cells = read_liberty(library / "sg13g2_stdcell_typ_1p20V_25C.lib")
        slow_cells = read_liberty(library / "sg13g2_stdcell_slow_1p08V_125C.lib")
        functions = {}
        for name, cell in typ_cells.items():
            outputs = [pin for pin in cell.pins.values() if pin["direction"] == "output" and pin["function"]]
            if len(outputs) == 1 and re.fullmatch(r"[A-Za-z0-9_!()*+&|^' ]+", outputs[0]["function"]):
                if not re.search(r"\bI?QN?\b", outputs[0]["function"]):
                    functions[name] = boolean(outputs[0]["function"])
        need(folder / "timing" / "func" / "slow_1p08V_125C" / "effective.sdc")
        arguments.build.mkdir(parents=True, exist_ok=True)
        design = Design(folder, database, arguments.build, folder.name)

        print(f"LEVEL {folder.name} (sign-off {arguments.signoff}, database {arguments.database})")
        print()
        print_figures(design)
        buffers = clock_network(design)
        print_clock_network(design, buffers)
        groups = register_groups(design, buffers, functions)
        clock_pin_w, idle_count = clock_pin_power(groups)
        summaries = print_register_groups(design, groups, arguments.min_bits)
        print_candidates(design, summaries, buffers, clock_pin_w, idle_count)
        print_sizing(design, buffers, (typ_cells, slow_cells))
    except InputError as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
