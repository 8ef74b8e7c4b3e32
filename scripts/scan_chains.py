# Scan chain tracer

import re

import layout_reader
import netlist_reader

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbp")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
SCAN_ENABLE = "scan_en"
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate)|^sg13g2_IOPad(In|Out)")


class ChainError(Exception):
    pass


class Tracer:
    """Follows a chain backwards from its output through buffers, pads, flops and sub-modules."""

    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.drivers = {}

    def index(self, module_name):
        if module_name in self.drivers:
            return
        module = self.modules[module_name]
        drivers = {}
        for port in module.ports:
            if module.directions.get(port) in ("input", "inout"):
                for bit in netlist_reader.port_bits(module, port):
                    drivers.setdefault(bit, ("PORT", bit))
        for left, right in module.assigns:
            drivers[left] = ("ASSIGN", right)
        for name, (master, connections) in module.instances.items():
            outputs = self.output_pins(master)
            for pin, bits in connections.items():
                for offset, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else (pin, offset)
                    if pin in outputs:
                        drivers[bit] = (name, pin_bit)
        self.drivers[module_name] = drivers

    def output_pins(self, master):
        if master in self.modules:
            module = self.modules[master]
            return {port for port in module.ports if module.directions.get(port) == "output"}
        macro = self.library.macros.get(master)
        if macro is None:
            raise ChainError(f"no LEF or module for {master}")
        outputs = {pin for pin, info in macro["pins"].items() if info["direction"] == "OUTPUT"}
        if master.startswith("sg13g2_IOPadOut"):
            outputs.add("pad")
        return outputs

    def trace(self, module_name, output_bit, input_bit, path=""):
        """The flops from input_bit to output_bit, in chain order, and the inversions on the way."""
        self.index(module_name)
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        flops = []
        inversions = 0
        net = output_bit
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"{path or module_name}: loop at {net}")
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise ChainError(f"{path or module_name}: net {net} has no driver")
            kind, pin = driver
            if kind == "PORT":
                if pin != input_bit:
                    raise ChainError(f"{path or module_name}: chain starts at port {pin}, not {input_bit}")
                break
            if kind == "ASSIGN":
                net = pin
                continue
            master, connections = module.instances[kind]
            if master in self.modules:
                inner_out = pin if isinstance(pin, str) else f"{pin[0]}[{pin[1]}]"
                inner_in = inner_out.replace("scan_out", "scan_in")
                inner_flops, inner_inversions = self.trace(master, inner_out, inner_in, f"{path}{kind}/")
                flops = inner_flops + flops
                inversions += inner_inversions
                port = inner_in.split("[")[0]
                bits = connections.get(port)
                if bits is None:
                    raise ChainError(f"{path}{kind}: {port} is not connected")
                net = bits[0] if len(bits) == 1 else bits[len(bits) - 1 - int(inner_in.split("[")[1][:-1])]
                continue
            if SCAN_FLOP.match(master):
                flops.insert(0, f"{path}{kind}")
                net = connections["SCD"][0]
                continue
            if PLAIN_FLOP.match(master):
                # A spare flop made a scan register in the metal: a multiplexer on D whose
                # select is the scan enable, with the scan input on A1
                mux = drivers.get(connections["D"][0])
                mux_master, mux_connections = module.instances.get(mux[0], ("", {})) if mux else ("", {})
                if not mux_master.startswith("sg13g2_mux2") or mux[1] != "X":
                    raise ChainError(f"{path}{kind} ({master}) lies on the chain without a scan multiplexer")
                if not self.from_port(module_name, mux_connections["S"][0], SCAN_ENABLE):
                    raise ChainError(f"{path}{mux[0]} selects the scan input by another signal than {SCAN_ENABLE}")
                flops.insert(0, f"{path}{kind}")
                net = mux_connections["A1"][0]
                continue
            if PASSING.match(master):
                inputs = [name for name in ("A", "c2p", "pad") if name in connections and name != pin]
                if master.startswith("sg13g2_IOPadIn"):
                    inputs = ["pad"]
                if not inputs:
                    raise ChainError(f"{path}{kind} ({master}) has no input to follow")
                if master.startswith("sg13g2_inv"):
                    inversions += 1
                net = connections[inputs[0]][0]
                continue
            raise ChainError(f"{path}{kind} ({master}) lies on the chain")
        return flops, inversions


    def from_port(self, module_name, net, port):
        """Whether a net equals an input port through buffers and pairs of inverters alone."""
        drivers = self.drivers[module_name]
        module = self.modules[module_name]
        inversions = 0
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return False
            kind, pin = driver
            if kind == "PORT":
                return pin == port and inversions % 2 == 0
            if kind == "ASSIGN":
                net = pin
                continue
            master, connections = module.instances[kind]
            source = "pad" if master.startswith("sg13g2_IOPadIn") else "A"
            if not PASSING.match(master) or source not in connections:
                return False
            inversions += master.startswith("sg13g2_inv")
            net = connections[source][0]
        return False


def count_scan_flops(modules, top):
    """All scan flops of a design, sub-modules counted once for each instance. A plain flop whose clock
    is not on a tie cell counts too, so that a spare flop taken into use must join a chain."""
    total = 0
    tie_nets = {bits[0] for master, connections in modules[top].instances.values() if TIE.match(master)
                for bits in connections.values()}
    for name, (master, connections) in modules[top].instances.items():
        if master in modules:
            total += count_scan_flops(modules, master)
        elif SCAN_FLOP.match(master):
            total += 1
        elif PLAIN_FLOP.match(master) and connections.get("CLK", [None])[0] not in tie_nets:
            total += 1
    return total


def chains(netlists, top, pairs, lefs=None):
    """Each chain's flops, with a check that every scan flop is on exactly one chain."""
    modules = netlist_reader.read_netlist(netlists)
    if top not in modules:
        raise ChainError(f"no module {top} in {', '.join(netlists)}")
    library = layout_reader.read_lef(lefs or layout_reader.CELL_LEFS + ["views/photon_fe/photon_fe.lef"])
    tracer = Tracer(modules, library)
    found = []
    for scan_in, scan_out in pairs:
        flops, inversions = tracer.trace(top, scan_out, scan_in)
        found.append((scan_in, scan_out, flops, inversions))
    on_chains = [flop for _, _, flops, _ in found for flop in flops]
    if len(set(on_chains)) != len(on_chains):
        raise ChainError("a flop lies on two chains, or twice on one")
    total = count_scan_flops(modules, top)
    return found, total
