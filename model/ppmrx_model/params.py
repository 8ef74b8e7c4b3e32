# Package parameters

import re
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
PACKAGE_FILE = REPOSITORY / "rtl" / "common" / "ppmrx_pkg.sv"

LOCALPARAM = re.compile(
    r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);")
SIZED_LITERAL = re.compile(r"\d*'([hdb])([0-9a-fA-F_]+)")
RADIX = {"h": 16, "d": 10, "b": 2}


def number(text, known):
    sized = SIZED_LITERAL.fullmatch(text)
    if sized:
        return int(sized.group(2).replace("_", ""), RADIX[sized.group(1)])
    if text.isdigit():
        return int(text)
    return known.get(text)


def evaluate(expression, known):
    # Accept a literal, a known name or a left shift of two such terms.
    values = [number(term.strip(), known) for term in expression.split("<<")]
    if None in values or len(values) > 2:
        return None
    return values[0] << values[1] if len(values) == 2 else values[0]


def read_package(path=PACKAGE_FILE):
    values = {}
    for name, expression in LOCALPARAM.findall(Path(path).read_text()):
        value = evaluate(expression, values)
        if value is not None:
            values[name] = value
    return values


PACKAGE = read_package()

RANK_DEPTH = PACKAGE["RANK_DEPTH"]
K_MAX = min(6, RANK_DEPTH - 1)
K_RESET = PACKAGE["K_RESET"]
KP_RESET = PACKAGE["KP_RESET"]
KI_RESET = PACKAGE["KI_RESET"]
LANES = PACKAGE["LANES"]
PIXELS = PACKAGE["PIXELS"]
SLOTS = PACKAGE["SLOTS"]
FREQ_NOM = PACKAGE["FREQ_NOM"]
FREQ_SPAN = PACKAGE["FREQ_SPAN"]

HALVES = 2 * SLOTS
BINS = 8
UNIT = 1 << 24

CYCLE_PS = 7500
HIT_LATENCY = 3
