# LEF and DEF reader

import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")
CELL_LEFS = [
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_io.lef"),
    os.path.join(PLATFORM, "lef", "bondpad_70x70.lef"),
    os.path.join(SRAM, "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
    os.path.join(SRAM, "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
    os.path.join(SRAM, "lef", "RM_IHPSG13_2P_1024x32_c2_bm_bist.lef"),
]

ORIENTS_TURNED = {"E", "W", "FE", "FW"}


class LayoutError(Exception):
    pass


class Library:
    def __init__(self):
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.macros = {}


def read_lef(paths, library=None):
    library = library or Library()
    for path in paths:
        if not os.path.exists(path):
            raise LayoutError(f"missing LEF {path}")
        read_one_lef(path, library)
    return library


def read_one_lef(path, library):
    context = []
    layer = via = macro = pin = None
    via_layer = None
    shape_layer = None
    skipped = None
    with open(path) as stream:
        lines = [line.split("#", 1)[0] for line in stream]
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        head = words[0]
        if skipped is not None:
            if head == "END" and len(words) >= 2 and words[1] == skipped:
                skipped = None
            continue
        outside = macro is None and via is None and layer is None
        if head.upper() in ("VIARULE", "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE") and outside:
            skipped = words[1] if head.upper() in ("VIARULE", "NONDEFAULTRULE") else head.upper()
            continue
        if head == "LAYER" and macro is None and via is None and len(words) == 2:
            layer = words[1]
            library.layers[layer] = {"type": "", "width": 0.0, "dc_density": None, "direction": ""}
            library.layer_order.append(layer)
            continue
        if layer is not None:
            if head == "END" and len(words) >= 2 and words[1] == layer:
                layer = None
            elif head == "TYPE":
                library.layers[layer]["type"] = words[1]
            elif head == "WIDTH" and re.match(r"^[\d.]+$", words[1]) and not library.layers[layer]["width"]:
                library.layers[layer]["width"] = float(words[1])
            elif head == "DIRECTION":
                library.layers[layer]["direction"] = words[1]
            elif head == "DCCURRENTDENSITY" and len(words) >= 3 and words[1] == "AVERAGE":
                library.layers[layer]["dc_density"] = float(words[2])
            continue
        if head.upper() == "VIA" and macro is None and len(words) >= 2:
            via = words[1]
            library.vias[via] = {}
            via_layer = None
            continue
        if via is not None:
            if head == "END" and len(words) >= 2 and words[1] == via:
                via = None
            elif head == "LAYER":
                via_layer = words[1]
                library.vias[via].setdefault(via_layer, [])
            elif head == "RECT" and via_layer:
                numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                library.vias[via][via_layer].append(tuple(numbers[:4]))
            continue
        if head == "MACRO":
            macro = words[1]
            library.macros[macro] = {"class": "", "subclass": "", "size": (0.0, 0.0), "pins": {}, "obstructions": []}
            pin = None
            context = []
            continue
        if macro is None:
            continue
        entry = library.macros[macro]
        if head == "END" and len(words) >= 2:
            if pin is not None and words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = None
            continue
        if head == "END" and len(words) == 1:
            context = []
            shape_layer = None
            continue
        if head == "CLASS" and pin is None and not context:
            entry["class"] = words[1]
            entry["subclass"] = words[2] if len(words) > 2 and words[2] != ";" else ""
        elif head == "SIZE" and pin is None:
            entry["size"] = (float(words[1]), float(words[3]))
        elif head == "PIN":
            pin = words[1]
            entry["pins"][pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
        elif head == "OBS":
            context = ["OBS"]
        elif head == "PORT":
            context = ["PORT"]
        elif head == "DIRECTION" and pin is not None:
            entry["pins"][pin]["direction"] = words[1]
        elif head == "USE" and pin is not None:
            entry["pins"][pin]["use"] = words[1]
        elif head == "LAYER":
            shape_layer = words[1]
        elif head == "RECT" and shape_layer:
            numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
            shape = (shape_layer, tuple(numbers[:4]))
            if context == ["OBS"]:
                entry["obstructions"].append(shape)
            elif pin is not None:
                entry["pins"][pin]["shapes"].append(shape)


class Design:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_nets = {}
        self.vias = {}
        self.blockages = []


def def_statements(path):
    """Each DEF statement of a section as (section, words)."""
    section = None
    words = []
    with open(path) as stream:
        for line in stream:
            # Drop comments
            if "#" in line:
                line = re.sub(r"(^|\s)#.*", "", line)
            for word in line.split():
                if section is None:
                    words.append(word)
                    if word == ";":
                        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES",
                                        "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS"):
                            section = words[0]
                        else:
                            yield None, words
                        words = []
                    elif words == ["PROPERTYDEFINITIONS"]:
                        section = "PROPERTYDEFINITIONS"
                        words = []
                    continue
                if not words and word == "END":
                    words = ["END"]
                    continue
                if words == ["END"]:
                    if word == section:
                        section = None
                        words = []
                        continue
                words.append(word)
                if word == ";":
                    yield section, words
                    words = []
    if section is not None:
        raise LayoutError(f"{path} ends inside section {section}")


def unescape(name):
    return name.replace("\\", "")


def read_def(path, routing=False):
    if not os.path.exists(path):
        raise LayoutError(f"missing DEF {path}")
    design = Design()
    for section, words in def_statements(path):
        if section is None:
            head = words[0]
            if head == "UNITS":
                design.dbu = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                design.die = tuple(numbers[:4])
            elif head == "ROW":
                design.rows.append({"name": words[1], "site": words[2], "x": float(words[3]), "y": float(words[4]),
                                    "count_x": int(words[7]), "count_y": int(words[9]),
                                    "step_x": float(words[11]), "step_y": float(words[12])})
            continue
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            read_component(design, words)
        elif section == "PINS":
            read_pin(design, words)
        elif section == "VIAS":
            read_def_via(design, words)
        elif section == "BLOCKAGES":
            design.blockages.append(words)
        elif section == "NETS":
            design.nets[unescape(words[1])] = read_net(design, words, routing, special=False)
        elif section == "SPECIALNETS":
            design.special_nets[unescape(words[1])] = read_net(design, words, routing, special=True)
    return design


def read_component(design, words):
    name = unescape(words[1])
    placed = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
            placed = (float(words[index + 2]), float(words[index + 3]), words[index + 5], word)
    design.components[name] = {"master": words[2], "placed": placed}


def read_pin(design, words):
    pin = {"net": None, "direction": "", "use": "SIGNAL", "shapes": [], "placed": None}
    layer = None
    for index, word in enumerate(words):
        if word == "NET":
            pin["net"] = unescape(words[index + 1])
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            numbers = [float(words[index + n]) for n in (3, 4, 7, 8)]
            pin["shapes"].append((layer, tuple(numbers)))
        elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
            pin["placed"] = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
    design.pins[unescape(words[1])] = pin


def read_def_via(design, words):
    name = words[1]
    shapes = {}
    values = {}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "RECT":
            layer = words[index + 1]
            numbers = [float(value) for value in words[index + 2:index + 10] if re.match(r"^-?\d+$", value)]
            shapes.setdefault(layer, []).append(tuple(numbers[:4]))
            index += 8
            continue
        if word in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN", "OFFSET"):
            count = 4 if word == "OFFSET" else 2
            values[word] = [float(value) for value in words[index + 1:index + 1 + count]]
        elif word == "ENCLOSURE":
            values[word] = [float(value) for value in words[index + 1:index + 5]]
        elif word == "LAYERS":
            values[word] = words[index + 1:index + 4]
        index += 1
    if "LAYERS" in values:
        bottom, cut, top = values["LAYERS"]
        rows, columns = (int(value) for value in values.get("ROWCOL", [1, 1]))
        cut_width, cut_height = values["CUTSIZE"]
        space_x, space_y = values.get("CUTSPACING", [0.0, 0.0])
        enclose = values.get("ENCLOSURE", [0.0, 0.0, 0.0, 0.0])
        origin_x, origin_y = values.get("ORIGIN", [0.0, 0.0])
        offset = values.get("OFFSET", [0.0, 0.0, 0.0, 0.0])
        width = columns * cut_width + (columns - 1) * space_x
        height = rows * cut_height + (rows - 1) * space_y
        half_w, half_h = width / 2, height / 2
        shapes[bottom] = [(origin_x + offset[0] - half_w - enclose[0], origin_y + offset[1] - half_h - enclose[1],
                           origin_x + offset[0] + half_w + enclose[0], origin_y + offset[1] + half_h + enclose[1])]
        shapes[top] = [(origin_x + offset[2] - half_w - enclose[2], origin_y + offset[3] - half_h - enclose[3],
                        origin_x + offset[2] + half_w + enclose[2], origin_y + offset[3] + half_h + enclose[3])]
        shapes[cut] = [(origin_x - half_w, origin_y - half_h, origin_x + half_w, origin_y + half_h)]
        design.vias[name] = {"shapes": shapes, "cuts": rows * columns, "cut_layer": cut}
    else:
        design.vias[name] = {"shapes": shapes, "cuts": None, "cut_layer": None}


def read_net(design, words, routing, special):
    """Terminals, and with routing the wires and vias, of one net."""
    net = {"terminals": [], "use": "SIGNAL", "wires": [], "vias": []}
    index = 2
    while index < len(words) and words[index] == "(":
        net["terminals"].append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    for position, word in enumerate(words):
        if word == "USE" and position > 0 and words[position - 1] == "+":
            net["use"] = words[position + 1]
    if routing:
        read_routes(words, index, net, special)
    return net


def read_routes(words, index, net, special):
    layer = None
    width = None
    point = None
    shape = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD") and index + 1 < len(words):
            layer = words[index + 1]
            index += 2
            point = None
            shape = None
            width = None
            if special and index < len(words) and re.match(r"^\d+$", words[index]):
                width = float(words[index])
                index += 1
            continue
        if word == "SHAPE":
            shape = words[index + 1]
            index += 2
            continue
        if word in ("MASK", "STYLE", "TAPER", "TAPERRULE"):
            index += 2 if word != "TAPER" else 1
            continue
        if word == "VIRTUAL":
            index += 1
            continue
        if word == "RECT" and special and index + 1 < len(words) and words[index + 1] != "(":
            rect_layer = words[index + 1]
            numbers = [float(value) for value in words[index + 2:index + 8] if re.match(r"^-?\d+$", value)]
            net["wires"].append((rect_layer, tuple(numbers[:4]), None, shape))
            index += 8
            continue
        if word == "RECT" and point is not None:
            numbers = [float(value) for value in words[index + 2:index + 6]]
            x, y = point
            net["wires"].append((layer, (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3]), None, shape))
            index += 7
            continue
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = point[0] if values[0] == "*" else float(values[0])
            y = point[1] if values[1] == "*" else float(values[1])
            if point is not None and layer is not None:
                net["wires"].append((layer, segment_box(point, (x, y)), width, shape))
            point = (x, y)
            index = end + 1
            continue
        if word == "+":
            following = words[index + 1] if index + 1 < len(words) else ""
            if following not in ("SHAPE", "MASK", "STYLE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "RECT", "POLYGON"):
                layer = None
                point = None
            index += 1
            continue
        if word in ("WEIGHT", "NONDEFAULTRULE", "SOURCE", "PROPERTY", "USE"):
            index += 2
            continue
        if word == ";":
            index += 1
            continue
        if word == "POLYGON":
            poly_layer = words[index + 1]
            end = index + 2
            xs, ys = [], []
            while end < len(words) and words[end] == "(":
                xs.append(float(words[end + 1]))
                ys.append(float(words[end + 2]))
                end += 4
            net["wires"].append((poly_layer, (min(xs), min(ys), max(xs), max(ys)), None, shape))
            index = end
            continue
        if point is not None and layer is not None and not re.match(r"^-?\d+$", word):
            orient = None
            if index + 1 < len(words) and words[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient = words[index + 1]
            net["vias"].append((word, point, orient))
            index += 2 if orient else 1
            continue
        index += 1


def segment_box(start, end):
    return (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))


def wire_rects(design, library, net):
    """Each wire and via shape of a net in microns, as (layer, box)."""
    dbu = design.dbu
    rects = []
    for layer, box, width, shape in net["wires"]:
        x0, y0, x1, y1 = (value / dbu for value in box)
        line = (x0 == x1) != (y0 == y1)
        if line and width is None:
            half = library.layers.get(layer, {}).get("width", 0.0) / 2
            x0, y0, x1, y1 = x0 - half, y0 - half, x1 + half, y1 + half
        elif line:
            # A special wire ends flush with its end points, as OpenROAD writes it.
            half = width / dbu / 2
            if y0 == y1:
                y0, y1 = y0 - half, y1 + half
            else:
                x0, x1 = x0 - half, x1 + half
        rects.append((layer, (x0, y0, x1, y1)))
    for name, (x, y), orient in net["vias"]:
        for layer, boxes in via_shapes(design, library, name).items():
            for box in boxes:
                rects.append((layer, (x / dbu + box[0], y / dbu + box[1], x / dbu + box[2], y / dbu + box[3])))
    return rects


def via_shapes(design, library, name):
    """A via's shapes by layer in microns, around its origin."""
    if name in design.vias:
        dbu = design.dbu
        return {layer: [tuple(value / dbu for value in box) for box in boxes]
                for layer, boxes in design.vias[name]["shapes"].items()}
    if name in library.vias:
        return library.vias[name]
    raise LayoutError(f"via {name} is defined neither in the DEF nor in the LEF")


def component_box(design, library, name):
    """The placed outline of a component in microns."""
    component = design.components[name]
    master = library.macros.get(component["master"])
    if master is None:
        raise LayoutError(f"no LEF for {component['master']} of {name}")
    if component["placed"] is None:
        raise LayoutError(f"{name} is not placed")
    x, y, orient, _ = component["placed"]
    width, height = master["size"]
    if orient in ORIENTS_TURNED:
        width, height = height, width
    return (x / design.dbu, y / design.dbu, x / design.dbu + width, y / design.dbu + height)


def core_box(design, library):
    """The core as the box around the rows of standard-cell sites."""
    rows = [row for row in design.rows if row["site"] != "IOSite"]
    if not rows:
        raise LayoutError("the DEF has no rows")
    dbu = design.dbu
    heights = [macro["size"][1] for macro in library.macros.values() if macro["class"] == "CORE"]
    row_height = min(heights) if heights else 0.0
    x0 = min(row["x"] for row in rows) / dbu
    y0 = min(row["y"] for row in rows) / dbu
    x1 = max(row["x"] + row["count_x"] * row["step_x"] for row in rows) / dbu
    y1 = max(row["y"] for row in rows) / dbu + row_height
    return x0, y0, x1, y1
