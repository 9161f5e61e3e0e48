import argparse
import csv
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the top's sign-off folder")
parser.add_argument("--partition", required=True, help="the partition's sign-off folder")
parser.add_argument("--lef", required=True, help="the partition's abstract that the top was built and judged with")
parser.add_argument("--def", dest="def_file", help="the top's DEF, by default the one in its sign-off folder")
parser.add_argument("--master", default="vcq_part")
parser.add_argument("--instances", nargs="+", required=True)
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--supply", type=float, required=True, help="nominal supply in V")
parser.add_argument("--scale", type=float, required=True, help="power of the limit over the analysed power")
parser.add_argument("--limit-mv", type=float, required=True)
arguments = parser.parse_args()

check = "ir_whole"
failures = 0


class Unreadable(Exception):
    pass


def result(ok, name, detail):
    global failures
    print(f"{check}: {'pass' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures += 1


def finish():
    if failures:
        print(f"own checks: {failures} failed")
        sys.exit(1)
    print("own checks: all passed")
    sys.exit(0)


def readable(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None


# abstract: size, origin, supply pins and their feed boxes
def read_lef(path, master):
    text = readable(path).read_text()
    macro = re.search(rf"^\s*MACRO\s+{re.escape(master)}\s*$(.*?)^\s*END\s+{re.escape(master)}\s*$", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"{path} holds no macro {master}")
    body = macro[1]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: {master} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin, re.M)
        if not use or use[1] not in ("POWER", "GROUND"):
            continue
        if re.search(r"^\s*(POLYGON|VIA)\b", pin, re.M):
            raise Unreadable(f"{path}: pin {name} has shapes other than rectangles")
        boxes, layer = [], None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                values = [number(value, f"{path} pin {name}") for value in words[1:] if value != "MASK"][-4:]
                boxes.append((layer, *values))
        pins[name] = (use[1], boxes)
    width, height = (number(value, f"{path} SIZE") for value in size.groups())
    shift = tuple(number(value, f"{path} ORIGIN") for value in origin.groups()) if origin else (0.0, 0.0)
    return width, height, shift, pins


# placements of the partition's copies, in um
def read_def(path, master):
    units, placements, statement, inside = None, {}, "", False
    with open(readable(path)) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = number(line.split()[3], f"{path} UNITS")
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += line
                if ";" not in line:
                    continue
                words = statement.replace("(", " ").replace(")", " ").split()
                statement = ""
                if len(words) < 3 or words[0] != "-" or words[2] != master:
                    continue
                place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
                if place is None:
                    raise Unreadable(f"{path}: {words[1]} is not placed")
                x, y = (number(value, f"{path} {words[1]}") for value in words[place + 1:place + 3])
                placements[words[1].replace("\\", "")] = (x, y, words[place + 3])
    if units is None or not inside:
        raise Unreadable(f"{path} has no UNITS or no COMPONENTS")
    return {name: (x / units, y / units, orient) for name, (x, y, orient) in placements.items()}


def transform(box, placement, width, height, shift):
    x0, y0, orient = placement
    transforms = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (height - y, width - x),
        "FE": lambda x, y: (y, x),
    }
    if orient not in transforms:
        raise Unreadable(f"orientation {orient} is not known")
    corners = [transforms[orient](x + shift[0], y + shift[1]) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    return (x0 + min(c[0] for c in corners), y0 + min(c[1] for c in corners),
            x0 + max(c[0] for c in corners), y0 + max(c[1] for c in corners))


# the solver's voltage at every instance supply pin
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_voltages(path, wanted=()):
    rows, lowest, highest = [], None, None
    with open(readable(path)) as stream:
        table = csv.reader(stream)
        header = next(table, None)
        if header != COLUMNS:
            raise Unreadable(f"{path} has the columns {header}, not {COLUMNS}")
        for line, row in enumerate(table, 2):
            if len(row) != len(COLUMNS):
                raise Unreadable(f"{path} line {line} has {len(row)} fields")
            volts = number(row[5], f"{path} line {line}")
            instance = row[0].replace("\\", "")
            if instance in wanted:
                rows.append((instance, row[1], number(row[3], f"{path} line {line}"), number(row[4], f"{path} line {line}"), volts))
                continue
            lowest = volts if lowest is None else min(lowest, volts)
            highest = volts if highest is None else max(highest, volts)
    if lowest is None and not rows:
        raise Unreadable(f"{path} has no pins")
    return rows, lowest, highest


def drop(volts, ground):
    return volts if ground else arguments.supply - volts


# The top's solver gets the power of each instance from sign-off's own script for the net. A copy of the
# partition that draws nothing there leaves the top's drop at its feeds far too low, so its power is read back.
def drawn_watts(path):
    text = readable(path).read_text()
    listed = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    if not listed:
        raise Unreadable(f"{path} sets no instance power")
    pairs = re.findall(r'"([^"]+)" "([^"]*)"', listed[1])
    return {name.replace("\\", ""): number(watts, f"{path} power of {name}") for name, watts in pairs}


def partition_watts(path):
    total = re.search(r"^Total power\s*:\s*(\S+) W", readable(path).read_text(), re.M)
    if not total:
        raise Unreadable(f"{path} gives no total power")
    return number(total[1], str(path))


top, part = Path(arguments.top), Path(arguments.partition)
try:
    width, height, shift, pins = read_lef(arguments.lef, arguments.master)
    placements = read_def(arguments.def_file or top / "layout" / "final.def", arguments.master)
    missing = [name for name in arguments.instances if name not in placements]
    extra = sorted(set(placements) - set(arguments.instances))
    if missing or extra:
        raise Unreadable(f"the top's copies of {arguments.master} are {sorted(placements)}, expected {arguments.instances}")
    inputs = {}
    for net in arguments.nets:
        if net not in pins or not pins[net][1]:
            raise Unreadable(f"{arguments.lef}: {arguments.master} has no feed box on supply pin {net}")
        inputs[net] = (read_voltages(part / "ir" / f"{net}.voltage.csv"),
                       read_voltages(top / "ir" / f"{net}.voltage.csv", set(arguments.instances)),
                       drawn_watts(top / "ir" / f"{net}.tcl"),
                       partition_watts(part / "ir" / f"{net}.log"))
except Unreadable as error:
    result(False, "inputs", str(error))
    finish()

worst = (None, -1.0)
for net in arguments.nets:
    (_, part_low, part_high), (top_rows, top_low, top_high), watts, part_watts = inputs[net]
    ground = pins[net][0] == "GROUND"
    inside = drop(part_high if ground else part_low, ground)
    if top_low is not None:
        own = drop(top_high if ground else top_low, ground)
        print(f"{check}: note  vcq_unit/{net}: the top's own pins drop at most {1e3 * own:.2f} mV at the analysed power, "
              f"{1e3 * arguments.scale * own:.2f} mV at {arguments.scale:g} times")
    for instance in arguments.instances:
        name = f"{instance}/{net}"
        feeds = [transform(box[1:], placements[instance], width, height, shift) for box in pins[net][1]]
        left, low = min(box[0] for box in feeds), min(box[1] for box in feeds)
        right, high = max(box[2] for box in feeds), max(box[3] for box in feeds)
        nodes = [row for row in top_rows if row[0] == instance and row[1] == net]
        if not nodes:
            result(False, name, f"the top's solution has no voltage at the {len(feeds)} feed sites")
            continue
        # The solver ties all feed boxes of one supply pin to a single node at their mean, so every node of the
        # pin must lie within the span of the feed boxes.
        astray = [row for row in nodes if not (left - 0.01 <= row[2] <= right + 0.01 and low - 0.01 <= row[3] <= high + 0.01)]
        if astray:
            result(False, name, f"the top's node at ({astray[0][2]:g}, {astray[0][3]:g}) lies outside the feed sites "
                                f"({left:g}, {low:g}) to ({right:g}, {high:g}), so the abstract or the placement differs from the top's")
            continue
        feed = max(drop(row[4], ground) for row in nodes)
        total = arguments.scale * (feed + inside)
        within = 1e3 * total <= arguments.limit_mv
        figures = (f"{arguments.scale:g} x ({1e3 * feed:.2f} mV in the top at {len(feeds)} feed sites + {1e3 * inside:.2f} mV "
                   f"in the partition) = {1e3 * total:.2f} mV, {'within' if within else 'over'} the limit of {arguments.limit_mv:g} mV")
        drawn = watts.get(instance, 0.0)
        if drawn < 0.99 * part_watts:
            result(False, name, f"{figures}; but the top's solution draws {1e3 * drawn:.2f} mW at this copy against "
                                f"{1e3 * part_watts:.2f} mW in the partition's own, so its drop at the feeds leaves the partition out")
            continue
        if total > worst[1]:
            worst = (name, total)
        result(within, name, f"{figures}, {1e3 * drawn:.2f} mW drawn")

if worst[0]:
    print(f"{check}: note  worst: {worst[0]} at {1e3 * worst[1]:.2f} mV of {arguments.limit_mv:g} mV")
finish()
