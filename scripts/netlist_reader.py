# Structural Verilog reader

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.DOTALL)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.instances = {}
        self.assigns = []
        self.widths = {}


def tokens(text):
    text = ATTRIBUTE.sub(" ", COMMENT.sub(" ", text))
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unexpected text {gap.strip()[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value
    if text[position:].strip():
        raise NetlistError(f"unexpected text {text[position:].strip()[:40]!r}")


def split_statements(text):
    statement = []
    for token in tokens(text):
        statement.append(token)
        if token == ("symbol", ";"):
            yield statement
            statement = []
        elif token == ("name", "endmodule"):
            yield statement
            statement = []
    if statement:
        raise NetlistError("the file ends inside a statement")


def bus_range(words):
    if len(words) >= 5 and words[0] == "[" and words[2] == ":" and words[4] == "]":
        high, low = int(words[1]), int(words[3])
        step = 1 if high >= low else -1
        return list(range(high, low - step, -step)), words[5:]
    return None, words


def expression_bits(words, widths):
    """The bits of a connection, most significant first, as canonical net names."""
    if not words:
        return []
    if words[0] == "{" and len(words) > 3 and re.match(r"^\d+$", words[1]) and words[2] == "{":
        return int(words[1]) * expression_bits(words[3:-2], widths)
    if words[0] == "{":
        bits = []
        depth = 0
        part = []
        for word in words[1:-1]:
            if word == "{":
                depth += 1
            elif word == "}":
                depth -= 1
            if word == "," and depth == 0:
                bits.extend(expression_bits(part, widths))
                part = []
            else:
                part.append(word)
        bits.extend(expression_bits(part, widths))
        return bits
    if re.match(r"^\d*'", words[0]):
        size_text, value = words[0].split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        width = int(size_text) if size_text else 32
        if base == "b":
            text = digits.rjust(width, "0")[-width:]
        else:
            number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
            text = format(number, "b").rjust(width, "0")[-width:]
        return [f"1'b{bit}" for bit in text]
    name = words[0]
    rest = words[1:]
    if not rest:
        if name in widths:
            return [f"{name}[{bit}]" for bit in widths[name]]
        return [name]
    if rest[0] == "[" and len(rest) == 3:
        return [f"{name}[{rest[1]}]"]
    if rest[0] == "[" and len(rest) == 5 and rest[2] == ":":
        high, low = int(rest[1]), int(rest[3])
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
    raise NetlistError(f"cannot read the connection {' '.join(words)}")


def parse_module_header(module, words):
    for word in words:
        if word not in "(),":
            module.ports.append(word)


def parse_declaration(module, kind, words, widths):
    bits, names = bus_range(words)
    for name in names:
        if name == ",":
            continue
        if bits is not None:
            widths[name] = bits
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind


def parse_instance(module, words, widths):
    master, name = words[0], words[1]
    body = words[2:]
    if body and body[0] == "#":
        raise NetlistError(f"instance {name} has parameters")
    if not body or body[0] != "(" or body[-1] != ")":
        raise NetlistError(f"cannot read instance {name} of {master}")
    connections = {}
    inner = body[1:-1]
    index = 0
    while index < len(inner):
        if inner[index] == ",":
            index += 1
            continue
        if inner[index] != "." or inner[index + 2] != "(":
            raise NetlistError(f"instance {name} has a connection by position")
        pin = inner[index + 1]
        depth = 0
        end = index + 2
        while True:
            if inner[end] == "(":
                depth += 1
            elif inner[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        connections[pin] = expression_bits(inner[index + 3:end], widths)
        index = end + 1
    module.instances[name] = (master, connections)


def read_netlist(paths):
    """Modules by name from the given files."""
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        module = None
        widths = {}
        for statement in split_statements(text):
            words = [value for _, value in statement]
            if words and words[-1] == ";":
                words = words[:-1]
            if not words:
                continue
            head = words[0]
            if head == "module":
                module = Module(words[1])
                widths = {}
                parse_module_header(module, words[2:])
                modules[module.name] = module
            elif head == "endmodule":
                for port in module.ports:
                    module.directions.setdefault(port, "input")
                module.widths = dict(widths)
                module = None
            elif module is None:
                if head == "`timescale":
                    continue
                raise NetlistError(f"{path}: text outside a module: {' '.join(words[:4])}")
            elif head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                parse_declaration(module, head, words[1:], widths)
            elif head == "assign":
                equal = words.index("=")
                left = expression_bits(words[1:equal], widths)
                right = expression_bits(words[equal + 1:], widths)
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of unequal widths")
                module.assigns.extend(zip(left, right))
            else:
                parse_instance(module, words, widths)
    return modules


def port_bits(module, port):
    if port in module.widths:
        return [f"{port}[{bit}]" for bit in module.widths[port]]
    return [port]
