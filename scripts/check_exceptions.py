#!/usr/bin/env python3
# Timing exceptions inside one clock

import argparse
import glob
import itertools
import os
import re
import sys

import layout_reader
import netlist_reader

MODES = ("func", "shift")
TOP = "ppmrx_chip"
LANE_MASTER = "ppmrx_lane"
RESET_PORT = "rst_n"
LANE_RESET = "rst_n"
FRONTEND_LEF = "views/photon_fe/photon_fe.lef"
RTL_DIRS = ("rtl/chip", "rtl/common")
INTERFACE = "doc/interface.rst"

# Every false path or multicycle path inside one clock, with the proof that covers it.
# Exceptions between two different clocks are the crossings, which this check leaves alone.
EXPECTED = [
    ("func", "set_false_path -to [get_ports {scan_out[*]}]", "scan_tail"),
    ("func", "set_false_path -hold -from [get_ports {rst_n out_ready}]", "synchronized"),
    ("func", "set_false_path -hold -through [get_pins u_fe/lock]", "synchronized"),
    ("func", "set_false_path -hold -to [get_ports {status[*] spi_irq}]", "register_outputs"),
    ("shift", "set_false_path -hold -from [get_ports rst_n]", "reset_tree"),
    ("shift", "set_false_path -hold -through [get_pins u_fe/lock]", "synchronized"),
]

# Constraint commands that make no exception
PLAIN_COMMANDS = {"create_generated_clock", "set_clock_uncertainty", "set_clock_groups", "set_timing_derate",
                  "set_input_transition", "set_load", "set_output_delay"}

# Synchronizer wrappers and their first and second registers
SYNCHRONIZERS = {"ppmrx_sync": ("stage1", "q"), "ppmrx_reset_sync": ("stage1", "rst_sync_n")}
RESET_SYNCHRONIZER = "ppmrx_reset_sync"

# Output pin and function of each combinational cell, as the kit's Liberty gives them
CELLS = {
    "buf": ("X", lambda v: v["A"]),
    "dlygate4sd1": ("X", lambda v: v["A"]),
    "dlygate4sd2": ("X", lambda v: v["A"]),
    "dlygate4sd3": ("X", lambda v: v["A"]),
    "inv": ("Y", lambda v: not v["A"]),
    "and2": ("X", lambda v: v["A"] and v["B"]),
    "and3": ("X", lambda v: v["A"] and v["B"] and v["C"]),
    "and4": ("X", lambda v: v["A"] and v["B"] and v["C"] and v["D"]),
    "or2": ("X", lambda v: v["A"] or v["B"]),
    "or3": ("X", lambda v: v["A"] or v["B"] or v["C"]),
    "or4": ("X", lambda v: v["A"] or v["B"] or v["C"] or v["D"]),
    "nand2": ("Y", lambda v: not (v["A"] and v["B"])),
    "nand3": ("Y", lambda v: not (v["A"] and v["B"] and v["C"])),
    "nand4": ("Y", lambda v: not (v["A"] and v["B"] and v["C"] and v["D"])),
    "nand2b": ("Y", lambda v: not (not v["A_N"] and v["B"])),
    "nand3b": ("Y", lambda v: not (not v["A_N"] and v["B"] and v["C"])),
    "nor2": ("Y", lambda v: not (v["A"] or v["B"])),
    "nor3": ("Y", lambda v: not (v["A"] or v["B"] or v["C"])),
    "nor4": ("Y", lambda v: not (v["A"] or v["B"] or v["C"] or v["D"])),
    "nor2b": ("Y", lambda v: not (v["A"] or not v["B_N"])),
    "xor2": ("X", lambda v: v["A"] != v["B"]),
    "xnor2": ("Y", lambda v: v["A"] == v["B"]),
    "a21o": ("X", lambda v: (v["A1"] and v["A2"]) or v["B1"]),
    "a21oi": ("Y", lambda v: not ((v["A1"] and v["A2"]) or v["B1"])),
    "a22oi": ("Y", lambda v: not ((v["A1"] and v["A2"]) or (v["B1"] and v["B2"]))),
    "a221oi": ("Y", lambda v: not ((v["A1"] and v["A2"]) or (v["B1"] and v["B2"]) or v["C1"])),
    "o21ai": ("Y", lambda v: not ((v["A1"] or v["A2"]) and v["B1"])),
    "mux2": ("X", lambda v: v["A1"] if v["S"] else v["A0"]),
    "tiehi": ("L_HI", lambda v: True),
    "tielo": ("L_LO", lambda v: False),
    "IOPadIn": ("p2c", lambda v: v["pad"]),
    "IOPadOut16mA": ("pad", lambda v: v["c2p"]),
}
BUFFERS = {"buf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "inv", "IOPadIn", "IOPadOut16mA"}
CLOCK_GATES = {"slgcp": ("GCLK", "CLK")}
REGISTERS = {"sdfrbpq": {"clock": "CLK", "data": "D", "scan_data": "SCD", "reset": "RESET_B", "output": "Q"},
             "sdfrbp": {"clock": "CLK", "data": "D", "scan_data": "SCD", "reset": "RESET_B", "output": "Q"},
             "dfrbp": {"clock": "CLK", "data": "D", "scan_data": None, "reset": "RESET_B", "output": "Q"}}
PASSIVE = {"antennanp", "bondpad_70x70", "IOPadAnalog"}

REGISTER_NAME = re.compile(r"^(?P<path>.+)\.(?P<register>\w+)(?P<bit>\[\d+\])?\$_")
INSTANTIATION = re.compile(r"^\s*(?P<master>[A-Za-z_]\w*)\s*(?:#\s*\(.*\))?\s+(?P<name>[A-Za-z_]\w*)\s*\(")
OBJECTS = re.compile(r"^\[(get_ports|get_pins|get_clocks|get_cells)\s+(\{[^{}]*\}|[^\s\[\]{}]+)\]$")


class CheckError(Exception):
    pass


def family(master):
    return re.sub(r"_\d+$", "", master[len("sg13g2_"):] if master.startswith("sg13g2_") else master)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


# Constraint files

def complete(text):
    return text.count("{") == text.count("}") and text.count("[") == text.count("]")


def commands(text, first_line=1):
    """Each whole command of a constraint text, with its line number."""
    command = ""
    start = first_line
    for number, line in enumerate(text.splitlines(), first_line):
        if not command and (not line.strip() or line.strip().startswith("#")):
            continue
        if not command:
            start = number
        if line.rstrip().endswith("\\"):
            command += line.rstrip()[:-1] + " "
            continue
        command += line + "\n"
        if complete(command):
            yield start, command.strip()
            command = ""
    if command.strip():
        raise CheckError(f"line {start}: the text ends inside a command")


def tcl_words(command):
    words = []
    word = ""
    depth = 0
    for char in command:
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def unbrace(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


def substitute(command, variables):
    return re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), command)


def read_objects(word, where):
    match = OBJECTS.match(word)
    if not match:
        raise CheckError(f"{where}: cannot read the objects {word}")
    return match.group(1)[len("get_"):], tuple(sorted(unbrace(match.group(2)).split()))


def read_exception(words, where):
    """The checks and the objects of one set_false_path or set_multicycle_path."""
    exception = {"command": words[0], "where": where, "setup": True, "hold": True,
                 "from": (), "through": (), "to": (), "text": " ".join(words)}
    index = 1
    while index < len(words):
        word = words[index]
        if word == "-setup":
            exception["hold"] = False
        elif word == "-hold":
            exception["setup"] = False
        elif word in ("-from", "-through", "-to") and index + 1 < len(words):
            exception[word[1:]] += (read_objects(words[index + 1], where),)
            index += 1
        elif words[0] == "set_multicycle_path" and re.match(r"^\d+$", word):
            exception["multiplier"] = int(word)
        else:
            raise CheckError(f"{where}: cannot read {word} in {exception['text']}")
        index += 1
    return exception


def read_bound(words, where):
    bound = {"where": where, "from": (), "through": (), "to": (), "value": None}
    index = 1
    while index < len(words):
        word = words[index]
        if word in ("-from", "-through", "-to") and index + 1 < len(words):
            bound[word[1:]] += (read_objects(words[index + 1], where),)
            index += 1
        elif word == "-ignore_clock_latency":
            pass
        elif re.match(r"^\d+(\.\d+)?$", word) and bound["value"] is None:
            bound["value"] = float(word)
        else:
            raise CheckError(f"{where}: cannot read {word} in set_max_delay")
        index += 1
    return bound


def port_option(words, option, where):
    if option not in words or words.index(option) + 1 >= len(words):
        raise CheckError(f"{where}: {words[0]} has no {option}")
    return words[words.index(option) + 1]


def substitute_environment(command, environment, where):
    def value(match):
        if match.group(1) not in environment:
            raise CheckError(f"{where}: ::env({match.group(1)}) is not set")
        return environment[match.group(1)]
    return re.sub(r"\$::env\((\w+)\)", value, command)


def condition(text, environment, where):
    """The value of an if condition on whether an environment variable is set."""
    match = re.fullmatch(r"(!?)\[info exists ::env\((\w+)\)\]", unbrace(text).strip())
    if not match:
        raise CheckError(f"{where}: cannot read the condition {text}")
    return (match.group(2) in environment) != bool(match.group(1))


def run_commands(text, constraints, variables, path, first_line=1, environment=None):
    environment = environment or {}
    for number, command in commands(text, first_line):
        where = f"{os.path.basename(path)} line {number}"
        words = tcl_words(substitute(substitute_environment(command, environment, where), variables))
        head = words[0]
        if head == "if" and len(words) == 3:
            if condition(words[1], environment, where):
                run_commands(unbrace(words[2]), constraints, variables, path, number, environment)
        elif head == "error":
            raise CheckError(f"{where}: the constraints stop: {' '.join(words[1:])}")
        elif head == "set" and len(words) == 3:
            variables[words[1]] = unbrace(words[2])
        elif head == "foreach" and len(words) == 4:
            names = unbrace(words[1]).split()
            values = unbrace(words[2]).split()
            if not names or len(values) % len(names):
                raise CheckError(f"{where}: cannot read the foreach lists")
            for start in range(0, len(values), len(names)):
                local = dict(variables, **dict(zip(names, values[start:start + len(names)])))
                run_commands(unbrace(words[3]), constraints, local, path, number, environment)
        elif head in ("set_false_path", "set_multicycle_path"):
            constraints["exceptions"].append(read_exception(words, where))
        elif head == "set_max_delay":
            constraints["bounds"].append(read_bound(words, where))
        elif head == "create_clock":
            kind, ports = read_objects(words[-1], where)
            constraints["clocks"].update({port: port_option(words, "-name", where) for port in ports})
        elif head == "set_input_delay":
            kind, ports = read_objects(words[-1], where)
            constraints["launch"].update({port: port_option(words, "-clock", where) for port in ports})
        elif head == "set_case_analysis" and len(words) == 3 and words[1] in ("0", "1"):
            kind, ports = read_objects(words[2], where)
            constraints["case"].update({port: words[1] == "1" for port in ports})
        elif head not in PLAIN_COMMANDS:
            raise CheckError(f"{where}: cannot read the command {head}")


def read_constraints(path, environment):
    if not os.path.exists(path):
        raise CheckError(f"missing {path}")
    constraints = {"exceptions": [], "bounds": [], "clocks": {}, "launch": {}, "case": {}}
    with open(path) as stream:
        run_commands(stream.read(), constraints, {}, path, environment=environment)
    return constraints


def between_clocks(exception):
    """True for an exception from one clock to a different one and nothing else."""
    if exception["through"] or len(exception["from"]) != 1 or len(exception["to"]) != 1:
        return False
    (from_kind, launch), (to_kind, capture) = exception["from"][0], exception["to"][0]
    return from_kind == to_kind == "clocks" and not set(launch) & set(capture)


def signature(exception):
    return (exception["command"], exception["setup"], exception["hold"],
            exception["from"], exception["through"], exception["to"], exception.get("multiplier"))


# Netlists

class Design:
    """Drivers and loads of every net of one flat module."""

    def __init__(self, module, library, blocks):
        if module.assigns:
            raise CheckError(f"{module.name} has assign statements")
        self.module = module
        self.instances = module.instances
        self.drivers = {}
        self.loads = {}
        self.outputs = {}
        for port, direction in module.directions.items():
            for net in netlist_reader.port_bits(module, port):
                if direction == "input":
                    self.add_driver(net, (None, net))
                else:
                    self.loads.setdefault(net, []).append((None, net))
        for name, (master, connections) in module.instances.items():
            kind = family(master)
            if kind in PASSIVE:
                continue
            for pin, nets in connections.items():
                for index, net in enumerate(nets):
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if self.direction(master, pin, library, blocks) == "output":
                        self.add_driver(net, (name, pin_bit))
                        self.outputs.setdefault(name, net)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def add_driver(self, net, driver):
        if net in self.drivers:
            raise CheckError(f"net {net} has two drivers")
        self.drivers[net] = driver

    @staticmethod
    def direction(master, pin, library, blocks):
        kind = family(master)
        if kind in CELLS:
            return "output" if pin == CELLS[kind][0] else "input"
        if master in blocks:
            direction = blocks[master].directions.get(pin)
            if direction not in ("input", "output"):
                raise CheckError(f"no direction for pin {pin} of {master}")
            return direction
        if master not in library.macros:
            raise CheckError(f"no view for {master}")
        pins = library.macros[master]["pins"]
        direction = pins.get(pin, pins.get(f"{pin}[0]", {})).get("direction")
        if direction not in ("INPUT", "OUTPUT"):
            raise CheckError(f"no direction for pin {pin} of {master}")
        return direction.lower()

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        nets = self.instances[name][1]
        base, _, bit = pin.partition("[")
        if base not in nets:
            raise CheckError(f"{name} has no pin {pin}")
        if not bit:
            return nets[base][0]
        return nets[base][len(nets[base]) - 1 - int(bit[:-1])]

    def inputs(self, name):
        output = CELLS[family(self.master(name))][0]
        return {pin: nets[0] for pin, nets in self.instances[name][1].items() if pin != output}


def value(net, values):
    if net.startswith("1'b"):
        return net == "1'b1"
    return values.get(net)


def outcomes(design, name, values, pin=None):
    """The cell's output over every value of its unknown inputs, with pin first at 0 and then at 1."""
    function = CELLS[family(design.master(name))][1]
    inputs = design.inputs(name)
    unknown = [other for other, net in inputs.items() if other != pin and value(net, values) is None]
    for assignment in itertools.product((False, True), repeat=len(unknown)):
        given = {other: value(net, values) for other, net in inputs.items()}
        given.update(zip(unknown, assignment))
        if pin is None:
            yield function(given)
        else:
            yield function(dict(given, **{pin: False})), function(dict(given, **{pin: True}))


def propagate(design, fixed):
    """Values of the nets that the fixed nets and the tie cells settle."""
    values = dict(fixed)
    pending = list(fixed)
    for name, (master, connections) in design.instances.items():
        if family(master) in ("tiehi", "tielo"):
            output, function = CELLS[family(master)]
            # A spare tie cell drives nothing
            if output not in connections:
                continue
            values[connections[output][0]] = function({})
            pending.append(connections[output][0])
    while pending:
        net = pending.pop()
        for name, pin in design.loads.get(net, []):
            if name is None or family(design.master(name)) not in CELLS:
                continue
            results = set(outcomes(design, name, values))
            output = design.outputs.get(name)
            if output and len(results) == 1 and output not in values:
                values[output] = results.pop()
                pending.append(output)
    return values


def sensitive(design, name, pin, values):
    return any(low != high for low, high in outcomes(design, name, values, pin))


def fan_out(design, start, values):
    """The pins that the start nets reach through sensitive cells, and the cells passed."""
    endpoints = []
    passed = {}
    seen = set(start)
    pending = list(start)
    while pending:
        net = pending.pop()
        for name, pin in design.loads.get(net, []):
            if name is None:
                endpoints.append((None, pin))
                continue
            kind = family(design.master(name))
            if kind not in CELLS:
                endpoints.append((name, pin))
            elif sensitive(design, name, pin, values):
                passed[name] = kind
                output = design.outputs.get(name)
                if output and output not in seen:
                    seen.add(output)
                    pending.append(output)
    return endpoints, passed


def trace_back(design, net):
    """The pin that drives a net through buffers and inverters, and the cells passed."""
    passed = []
    while True:
        if net not in design.drivers:
            return None, passed
        name, pin = design.drivers[net]
        if name is None or family(design.master(name)) not in BUFFERS:
            return (name, pin), passed
        passed.append(name)
        net = next(iter(design.inputs(name).values()))


def clock_port(design, net, values):
    """The input port from which a clock net comes, through buffers, selected muxes and clock gates."""
    for _ in range(1000):
        if net not in design.drivers:
            return None
        name, pin = design.drivers[net]
        if name is None:
            return pin
        kind = family(design.master(name))
        if kind in CLOCK_GATES:
            net = design.net(name, CLOCK_GATES[kind][1])
        elif kind in BUFFERS or kind == "mux2":
            inputs = [other for other, other_net in design.inputs(name).items()
                      if value(other_net, values) is None and sensitive(design, name, other, values)]
            if len(inputs) != 1:
                return None
            net = design.inputs(name)[inputs[0]]
        else:
            return None
    return None


def pin_text(name, pin):
    return pin if name is None else f"{name}/{pin}"


# RTL

def read_hierarchy(directories):
    """Instances of every module in the RTL, by instance name."""
    modules = {}
    files = sorted(path for directory in directories for path in glob.glob(os.path.join(directory, "*.sv")))
    if not files:
        raise CheckError(f"no RTL in {', '.join(directories)}")
    for path in files:
        module = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["module"]:
                    module = modules.setdefault(words[1].rstrip("(;#"), {})
                    continue
                match = INSTANTIATION.match(line)
                if module is not None and match:
                    module[match.group("name")] = match.group("master")
    return modules


def check_wrappers(directories):
    """Each synchronizer wrapper still passes its first register to its second."""
    for wrapper, (first, second) in SYNCHRONIZERS.items():
        paths = [os.path.join(directory, f"{wrapper}.sv") for directory in directories]
        paths = [path for path in paths if os.path.exists(path)]
        if not paths:
            raise CheckError(f"no RTL for {wrapper}")
        with open(paths[0]) as stream:
            text = stream.read()
        if not re.search(rf"\b{second}\s*<=\s*{first}\s*;", text):
            raise CheckError(f"{wrapper} does not load {second} from {first}")


class Synchronizers:
    """Finds the synchronizer stage of a register from its name and the RTL's hierarchy."""

    def __init__(self, hierarchy):
        self.hierarchy = hierarchy

    def module_at(self, path):
        module = TOP
        for part in path.split("."):
            module = self.hierarchy.get(module, {}).get(part)
            if module is None:
                return None
        return module

    def stage(self, name):
        """(wrapper path, bit, wrapper, 1 or 2) for a synchronizer register, else None."""
        match = REGISTER_NAME.match(name)
        if not match:
            return None
        wrapper = self.module_at(match.group("path"))
        if wrapper not in SYNCHRONIZERS:
            return None
        registers = SYNCHRONIZERS[wrapper]
        if match.group("register") not in registers:
            return None
        number = registers.index(match.group("register")) + 1
        return match.group("path"), match.group("bit") or "", wrapper, number


# Proofs

def describe(design, names):
    """Buffer and inverter counts of a list of cells, without pads."""
    kinds = [family(design.master(name)) for name in names]
    inverters = kinds.count("inv")
    buffers = len(kinds) - inverters - sum(1 for kind in kinds if kind.startswith("IOPad"))
    parts = [plural(buffers, "buffer")] if buffers or not inverters else []
    if inverters:
        parts.append(plural(inverters, "inverter"))
    return " and ".join(parts)


def cell_kinds(kinds):
    """The kinds of cells passed, as a phrase."""
    names = sorted({"inverters" if kind == "inv" else "buffers" if kind in BUFFERS else kind for kind in kinds})
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def port_pattern(name):
    return re.escape(name).replace(r"\*", ".*")


class Prover:
    def __init__(self, chip, lane, synchronizers, constraints):
        self.chip = chip
        self.lane = lane
        self.synchronizers = synchronizers
        self.constraints = constraints
        self.problems = []
        self.lane_results = {}

    def fault(self, text):
        self.problems.append(text)
        print(f"    not proved: {text}")

    def case_values(self, mode):
        fixed = {}
        for port, level in self.constraints[mode]["case"].items():
            if self.chip.drivers.get(port) != (None, port):
                raise CheckError(f"{mode}: case analysis on {port}, which is no input port")
            fixed[port] = level
        return propagate(self.chip, fixed)

    def clock_of(self, mode, name, pin, values):
        port = clock_port(self.chip, self.chip.net(name, pin), values)
        return self.constraints[mode]["clocks"].get(port)

    def crossing_covered(self, mode, launch, capture):
        for exception in self.constraints[mode]["exceptions"]:
            if (between_clocks(exception) and exception["hold"] and not exception["setup"]
                    and launch in exception["from"][0][1] and capture in exception["to"][0][1]):
                return True
        return False

    def first_stage_problems(self, name, values):
        """Faults of a first stage whose output must reach only its own second stage.

        A scan data pin is allowed, because its register takes it only while scan_en is high.
        """
        path, bit, wrapper, number = self.synchronizers.stage(name)
        pins = REGISTERS[family(self.chip.master(name))]
        endpoints, passed = fan_out(self.chip, [self.chip.net(name, pins["output"])], values)
        problems = [f"{name} output passes {other} ({kind})" for other, kind in sorted(passed.items())
                    if kind not in BUFFERS]
        second = 0
        for other, pin in endpoints:
            other_pins = REGISTERS.get(family(self.chip.master(other))) if other else None
            if other_pins and pin == other_pins["data"] and self.synchronizers.stage(other) == (path, bit, wrapper, 2):
                second += 1
            elif not other_pins or pin != other_pins["scan_data"]:
                problems.append(f"{name} output reaches {pin_text(other, pin)}, not its second stage")
        if second != 1:
            problems.append(f"{name} output reaches {second} second stages")
        if wrapper == RESET_SYNCHRONIZER and value(self.chip.net(name, pins["data"]), values) is not True:
            problems.append(f"{name} does not load a constant high")
        return problems

    def prove_data(self, mode, label, net, values):
        """An asynchronous input reaches only first stages of synchronizers, through buffers and inverters."""
        endpoints, passed = fan_out(self.chip, [net], values)
        for name, kind in sorted(passed.items()):
            if kind not in BUFFERS:
                self.fault(f"{label} passes {name} ({kind}), which is no buffer or inverter")
        if not endpoints:
            self.fault(f"{label} reaches no register")
        for name, pin in sorted(endpoints, key=lambda endpoint: (endpoint[0] or "", endpoint[1])):
            pins = REGISTERS.get(family(self.chip.master(name))) if name else None
            stage = self.synchronizers.stage(name) if pins else None
            if not pins or pin != pins["data"] or not stage or stage[3] != 1 or stage[2] == RESET_SYNCHRONIZER:
                self.fault(f"{label} reaches {pin_text(name, pin)}, not the first stage of a synchronizer")
                continue
            problems = self.first_stage_problems(name, values)
            for problem in problems:
                self.fault(problem)
            if not problems:
                clock = self.clock_of(mode, name, pins["clock"], values)
                print(f"    {label} reaches {name} on {clock or 'an unknown clock'} through "
                      f"{describe(self.chip, passed)}, and that stage feeds only its second stage")

    def lane_reset(self, name, values):
        """Faults and reset pin count inside a lane whose reset port the chip's reset reaches."""
        fixed = {}
        for pin, nets in self.chip.instances[name][1].items():
            if len(nets) == 1 and value(nets[0], values) is not None:
                fixed[pin] = value(nets[0], values)
        key = tuple(sorted(fixed.items()))
        if key not in self.lane_results:
            endpoints, passed = fan_out(self.lane, [LANE_RESET], propagate(self.lane, fixed))
            forced = propagate(self.lane, dict(fixed, **{LANE_RESET: False}))
            problems = []
            for other, pin in endpoints:
                pins = REGISTERS.get(family(self.lane.master(other))) if other else None
                if not pins or pin != pins["reset"]:
                    problems.append(f"{LANE_RESET} reaches {pin_text(other, pin)}, which is no asynchronous reset")
                elif value(self.lane.net(other, pin), forced) is not False:
                    problems.append(f"{LANE_RESET} low does not hold {other}/{pin} low")
            self.lane_results[key] = (problems, len(endpoints))
        return self.lane_results[key]

    def prove_reset(self, mode, net, values, synchronized):
        """The reset reaches only asynchronous reset pins, and holds each of them low while it is low.

        Through synchronizers, every register of its launch clock is a stage of a reset synchronizer.
        A register of another clock is a crossing, which its clock pair's exception covers.
        """
        launch = self.constraints[mode]["launch"].get(RESET_PORT)
        if launch is None:
            self.fault(f"{RESET_PORT} has no input delay, so its launch clock is unknown")
        endpoints, passed = fan_out(self.chip, [net], values)
        forced = propagate(self.chip, dict(values, **{net: False}))
        clocks = {}
        wrappers = set()
        lanes = []
        for name, pin in sorted(endpoints, key=lambda endpoint: (endpoint[0] or "", endpoint[1])):
            master = self.chip.master(name) if name else None
            pins = REGISTERS.get(family(master)) if master else None

            # Follow the reset into a lane
            if master == LANE_MASTER and pin == LANE_RESET:
                if synchronized and self.clock_of(mode, name, "clk", values) in (launch, None):
                    self.fault(f"{RESET_PORT} reaches {name}/{pin} with no reset synchronizer")
                    continue
                problems, count = self.lane_reset(name, values)
                for problem in problems:
                    self.fault(f"inside {name}, {problem}")
                lanes.append((name, count))
                continue

            # Accept only reset pins that the reset holds low
            if not pins or pin != pins["reset"]:
                self.fault(f"{RESET_PORT} reaches {pin_text(name, pin)}, which is no asynchronous reset")
                continue
            if value(self.chip.net(name, pin), forced) is not False:
                self.fault(f"{RESET_PORT} low does not hold {name}/{pin} low")
                continue
            clock = self.clock_of(mode, name, pins["clock"], values)
            clocks[clock] = clocks.get(clock, 0) + 1
            if not synchronized:
                continue

            # Leave crossings to their clock pair's exception
            if clock is not None and clock != launch:
                if not self.crossing_covered(mode, launch, clock):
                    self.fault(f"{RESET_PORT} reaches {name} on {clock}, and no hold exception from {launch} "
                               f"to {clock} covers it")
                continue

            # Require a reset synchronizer on the launch clock
            stage = self.synchronizers.stage(name)
            if not stage or stage[2] != RESET_SYNCHRONIZER:
                self.fault(f"{RESET_PORT} reaches {name} on {clock or 'an unknown clock'}, which is no "
                           f"reset synchronizer")
                continue
            wrappers.add(stage[0])
            if stage[3] == 1:
                for problem in self.first_stage_problems(name, values):
                    self.fault(problem)

        spread = ", ".join(f"{count} on {clock or 'an unknown clock'}" for clock, count in
                           sorted(clocks.items(), key=lambda item: str(item[0])))
        print(f"    {RESET_PORT} reaches {plural(sum(clocks.values()), 'register reset pin')} ({spread}) through "
              f"{cell_kinds(passed.values())}, and holds each of them low while it is low")
        for name, count in lanes:
            print(f"    {RESET_PORT} reaches {name}/{LANE_RESET}, and inside the lane only "
                  f"{plural(count, 'register reset pin')}")
        if synchronized:
            print(f"    on {launch} it reaches only the reset synchronizer stages of {', '.join(sorted(wrappers))}")
            others = sorted(clock for clock in clocks if clock not in (launch, None))
            if others:
                print(f"    its paths to {' and '.join(others)} registers are crossings, under their clock pairs' "
                      f"exceptions")
        else:
            print(f"    in mode {mode} every reset bypasses its synchronizer, so the exception rests on the tester "
                  f"holding {RESET_PORT} high while it shifts")

    def prove_inputs(self, mode, exception, values, synchronized=True):
        for kind, names in exception["from"] + exception["through"]:
            for name in names:
                if kind == "ports":
                    nets = sorted(net for net, driver in self.chip.drivers.items()
                                  if driver == (None, net) and re.fullmatch(port_pattern(name), net))
                    if not nets:
                        raise CheckError(f"no input port matches {name}")
                    sources = [(net, net) for net in nets]
                elif kind == "pins":
                    instance, _, pin = name.partition("/")
                    if instance not in self.chip.instances:
                        raise CheckError(f"no instance {instance} for {name}")
                    sources = [(name, self.chip.net(instance, pin))]
                else:
                    raise CheckError(f"cannot start a trace at {kind} {name}")
                for label, net in sources:
                    if label == RESET_PORT:
                        self.prove_reset(mode, net, values, synchronized)
                    elif synchronized:
                        self.prove_data(mode, label, net, values)
                    else:
                        self.fault(f"{label} is no reset")

    def output_ports(self, exception):
        if exception["from"] or exception["through"] or any(kind != "ports" for kind, names in exception["to"]):
            raise CheckError(f"cannot trace {exception['text']} to its ports")
        ports = []
        for kind, names in exception["to"]:
            for name in names:
                matched = sorted(net for net, loads in self.chip.loads.items()
                                 if (None, net) in loads and re.fullmatch(port_pattern(name), net))
                if not matched:
                    raise CheckError(f"no output port matches {name}")
                ports += matched
        return ports

    def prove_scan_tail(self, exception):
        """Each scan output comes from one lane's scan output through its pad, buffers and inverters."""
        tail, inside = trace_back(self.lane, "scan_out")
        tail_pins = REGISTERS.get(family(self.lane.master(tail[0]))) if tail and tail[0] else None
        if not tail_pins or tail[1] != tail_pins["output"]:
            self.fault(f"inside {LANE_MASTER}, scan_out does not come from a register")
            return
        lanes = {}
        for port in self.output_ports(exception):
            driver, passed = trace_back(self.chip, port)
            if not driver or driver[0] is None or self.chip.master(driver[0]) != LANE_MASTER or driver[1] != "scan_out":
                self.fault(f"{port} comes from {pin_text(*driver) if driver else 'no driver'}, not a lane's scan_out")
                continue
            lanes.setdefault(driver[0], []).append(port)
            print(f"    {port} comes from {driver[0]}/scan_out through its pad and {describe(self.chip, passed)}")
        for name, ports in sorted(lanes.items()):
            if len(ports) > 1:
                self.fault(f"{' and '.join(ports)} all come from {name}")
        print(f"    inside {LANE_MASTER}, scan_out comes from the chain's last register {tail[0]} through "
              f"{describe(self.lane, inside)}")

    def prove_register_outputs(self, mode, exception, values):
        """Each port comes from one register through its pad, buffers and inverters."""
        for port in self.output_ports(exception):
            driver, passed = trace_back(self.chip, port)
            pins = REGISTERS.get(family(self.chip.master(driver[0]))) if driver and driver[0] else None
            if not pins or driver[1] != pins["output"]:
                self.fault(f"{port} comes from {pin_text(*driver) if driver else 'no driver'}, not a register")
                continue
            clock = self.clock_of(mode, driver[0], pins["clock"], values)
            print(f"    {port} comes from {driver[0]} on {clock or 'an unknown clock'} through its pad and "
                  f"{describe(self.chip, passed)}")

    def prove(self, mode, exception, proof):
        values = self.case_values(mode)
        if proof == "scan_tail":
            self.prove_scan_tail(exception)
        elif proof == "synchronized":
            self.prove_inputs(mode, exception, values)
        elif proof == "reset_tree":
            self.prove_inputs(mode, exception, values, synchronized=False)
        elif proof == "register_outputs":
            self.prove_register_outputs(mode, exception, values)


def bounded(exception, bounds):
    for bound in bounds:
        if (bound["from"], bound["through"], bound["to"]) == (exception["from"], exception["through"], exception["to"]):
            return bound["value"]
    return None


def interface_says_shift_only(path):
    if not os.path.exists(path):
        raise CheckError(f"missing {path}")
    with open(path) as stream:
        text = " ".join(stream.read().split())
    sentences = re.split(r"(?<=\.)\s+", text)
    return any("``scan_out" in sentence and "only in mode ``shift``" in sentence for sentence in sentences)


def main():
    parser = argparse.ArgumentParser(description="Prove the chip's false paths inside one clock on its netlist.")
    parser.add_argument("chip_netlist")
    parser.add_argument("lane_netlist")
    parser.add_argument("--sdc", required=True, help="constraint files, with {mode}")
    parser.add_argument("--var", action="append", default=[], metavar="NAME=VALUE",
                        help="an environment variable that the constraints read; SIGNOFF_MODE is the mode")
    parser.add_argument("--interface", default=INTERFACE)
    parser.add_argument("--rtl-root", default=".", help="folder that holds rtl/, for a patched copy")
    args = parser.parse_args()

    # Read the constraints
    constraints = {}
    found = {}
    unproved = []
    try:
        settings = {}
        for item in args.var:
            name, equals, value = item.partition("=")
            if not equals or not re.fullmatch(r"\w+", name):
                raise CheckError(f"cannot read --var {item}")
            settings[name] = value
        for mode in MODES:
            path = args.sdc.format(mode=mode)
            print(f"reading {path}" + "".join(f", {name}={value}" for name, value in settings.items()))
            constraints[mode] = read_constraints(path, dict(settings, SIGNOFF_MODE=mode))
        expected = [(mode, read_exception(tcl_words(text), "expected"), proof) for mode, text, proof in EXPECTED]
    except (CheckError, OSError) as error:
        print(f"exceptions FAIL: cannot read the constraints: {error}")
        return 1

    # Sort the exceptions into crossings and those inside one clock
    for mode in MODES:
        crossings = 0
        for exception in constraints[mode]["exceptions"]:
            if between_clocks(exception):
                crossings += 1
                continue
            matches = [index for index, (other_mode, other, proof) in enumerate(expected)
                       if other_mode == mode and signature(other) == signature(exception)]
            if matches:
                found[matches[0]] = exception
            else:
                unproved.append(f"{exception['where']}: {exception['text']} has no proof")
        inside = sum(1 for index in found if expected[index][0] == mode)
        print(f"{mode}: {plural(crossings, 'exception')} between clocks, {inside} inside one clock")
    for index, (mode, exception, proof) in enumerate(expected):
        if index not in found:
            unproved.append(f"{mode}: {exception['text']} is missing from the constraints")
    for text in unproved:
        print(f"    not proved: {text}")

    # Read the netlists and the synchronizer wrappers
    try:
        for path in (args.chip_netlist, args.lane_netlist):
            if not os.path.exists(path):
                raise CheckError(f"missing {path}")
        library = layout_reader.read_lef(layout_reader.CELL_LEFS + [FRONTEND_LEF])
        print(f"reading {args.lane_netlist}")
        lane_modules = netlist_reader.read_netlist([args.lane_netlist])
        if LANE_MASTER not in lane_modules:
            raise CheckError(f"{args.lane_netlist} holds no {LANE_MASTER}")
        print(f"reading {args.chip_netlist}")
        chip_modules = netlist_reader.read_netlist([args.chip_netlist])
        if TOP not in chip_modules:
            raise CheckError(f"{args.chip_netlist} holds no {TOP}")
        blocks = {LANE_MASTER: lane_modules[LANE_MASTER]}
        chip = Design(chip_modules[TOP], library, blocks)
        lane = Design(lane_modules[LANE_MASTER], library, {})
        rtl_dirs = [f"{args.rtl_root}/{folder}" for folder in RTL_DIRS]
        check_wrappers(rtl_dirs)
        synchronizers = Synchronizers(read_hierarchy(rtl_dirs))
    except (CheckError, netlist_reader.NetlistError, layout_reader.LayoutError, OSError) as error:
        print(f"exceptions FAIL: cannot read the design: {error}")
        return 1
    print(f"{TOP}: {len(chip.instances)} instances, {LANE_MASTER}: {len(lane.instances)} instances")

    # Prove each exception on the netlist
    prover = Prover(chip, lane, synchronizers, constraints)
    for index, (mode, exception, proof) in enumerate(expected):
        if index not in found:
            continue
        actual = found[index]
        print(f"{mode}: {actual['text']} ({actual['where']})")
        if not actual["setup"]:
            limit = bounded(actual, constraints[mode]["bounds"])
            if limit is None:
                prover.fault(f"{actual['text']} has no set_max_delay on the same paths")
            else:
                print(f"    bounded by set_max_delay {limit:g}")
        try:
            prover.prove(mode, actual, proof)
        except CheckError as error:
            prover.fault(str(error))

    # Check that the interface gives scan_out no meaning outside mode shift
    try:
        if interface_says_shift_only(args.interface):
            print(f"{args.interface} defines scan_out only in mode shift")
        else:
            prover.fault(f"{args.interface} does not say that scan_out is defined only in mode shift")
    except CheckError as error:
        prover.fault(str(error))

    problems = unproved + prover.problems
    if problems:
        print(f"exceptions FAIL: {plural(len(problems), 'fault')}, first: {problems[0]}")
        return 1
    print(f"exceptions PASS: {len(expected)} false paths inside one clock proved on {args.chip_netlist}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"exceptions FAIL: stopped by {type(error).__name__}: {error}")
        sys.exit(1)
