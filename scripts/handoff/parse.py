# ============================================================================
# parse.py  Readers of the hand-off LEF, Liberty and Verilog
# ============================================================================

import re


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def lef_macro(path, name):
    """Size and pins of one macro: {pin: {"use", "direction", "shapes": [(layer, x1, y1, x2, y2)]}}."""
    size, pins = None, {}
    inside = pin = layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            inside = words[1] == name
        elif not inside:
            continue
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "direction": "", "shapes": []}
        elif key == "OBS":
            pin = None
        elif pin and key in ("USE", "DIRECTION"):
            pins[pin][key.lower()] = words[1]
        elif pin and key == "LAYER":
            layer = words[1]
        elif pin and key == "RECT":
            pins[pin]["shapes"].append((layer, *map(float, words[1:5])))
        elif key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "END" and len(words) > 1 and words[1] == name:
            inside = False
    if size is None:
        raise ValueError(f"{path}: no macro {name}")
    return size, pins


def edge_of(shapes, size, tolerance=0.5):
    """Die edge that a pin's shapes touch: west, east, south, north or inside."""
    width, height = size
    for _, x1, y1, x2, y2 in shapes:
        if x1 <= tolerance:
            return "west"
        if x2 >= width - tolerance:
            return "east"
        if y1 <= tolerance:
            return "south"
        if y2 >= height - tolerance:
            return "north"
    return "inside"


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def _numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def liberty_cell(path, name):
    """Pins of one cell: {pin: {"direction", "arcs": [{"related", "type", table: (index, values)}]}}."""
    pins, stack = {}, []
    pin = arc = table = None
    for line in open(path):
        text = line.strip()
        opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
        if opened:
            group, argument = opened.groups()
            stack.append(group)
            if group == "cell" and argument != name:
                stack[-1] = "other_cell"
            elif group == "pin" and "cell" in stack:
                pin = argument
                pins[pin] = {"direction": "", "arcs": []}
            elif group == "timing" and pin:
                arc = {"related": "", "type": ""}
                pins[pin]["arcs"].append(arc)
            elif arc is not None and group in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                table = group
                arc[table] = ([], [])
            continue
        if text.startswith("}"):
            group = stack.pop() if stack else None
            if group == "pin":
                pin = None
            elif group == "timing":
                arc = None
            elif group == table:
                table = None
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
        if attribute and pin:
            key, value = attribute.groups()
            if arc is not None and key in ("related_pin", "timing_type"):
                arc["related" if key == "related_pin" else "type"] = value
            elif arc is None and key in ("direction", "related_power_pin", "related_ground_pin"):
                pins[pin][key] = value
            continue
        values = re.match(r'(index_1|values)\s*\((.*)\)\s*;', text)
        if values and table:
            slot = 0 if values.group(1) == "index_1" else 1
            arc[table][slot].extend(_numbers(values.group(2)))
    if not pins:
        raise ValueError(f"{path}: no pins of cell {name}")
    return pins


def liberty_supplies(path, name):
    """Voltage map of the library and pg_pin groups of one cell: ({supply: volts}, {pin: {"pg_type", "voltage_name"}})."""
    voltages, pg_pins, stack = {}, {}, []
    pg_pin = None
    for line in open(path):
        text = line.strip()
        mapped = re.match(r'voltage_map\s*\(\s*"?(\w+)"?\s*,\s*(-?[\d.]+)\s*\)\s*;', text)
        if mapped and stack == ["library"]:
            voltages[mapped.group(1)] = float(mapped.group(2))
            continue
        opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
        if opened:
            group, argument = opened.groups()
            stack.append("other_cell" if group == "cell" and argument != name else group)
            if group == "pg_pin" and "cell" in stack:
                pg_pin = argument
                pg_pins[pg_pin] = {"pg_type": "", "voltage_name": ""}
            continue
        if text.startswith("}"):
            if stack and stack.pop() == "pg_pin":
                pg_pin = None
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
        if attribute and pg_pin and attribute.group(1) in ("pg_type", "voltage_name"):
            pg_pins[pg_pin][attribute.group(1)] = attribute.group(2)
    return voltages, pg_pins


def table_at(table, load):
    """A load table's value at one load, linear between and beyond its points."""
    index, values = table
    if len(values) == 1 or not index:
        return values[0]
    for at in range(1, len(index)):
        if load <= index[at] or at == len(index) - 1:
            low, high = index[at - 1], index[at]
            share = (load - low) / (high - low)
            return values[at - 1] + share * (values[at] - values[at - 1])


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------

def verilog_ports(path, name):
    """Port bits of one module, as name[bit] or name."""
    ports, inside = [], False
    for line in open(path):
        words = line.strip().rstrip(";").split()
        if not words:
            continue
        if words[0] == "module":
            inside = words[1].split("(")[0] == name
        elif inside and words[0] == "endmodule":
            break
        elif inside and words[0] in ("input", "output", "inout"):
            rest = words[1:]
            if rest and rest[0].startswith("["):
                high, low = map(int, rest[0].strip("[]").split(":"))
                step = 1 if high >= low else -1
                ports += [f"{rest[1]}[{bit}]" for bit in range(low, high + step, step)]
            else:
                ports += [word.rstrip(",") for word in rest]
    if not ports:
        raise ValueError(f"{path}: no ports of module {name}")
    return ports
