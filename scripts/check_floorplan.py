#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/check_floorplan.py --level LEVEL --odb PLACED.odb --settings vars.sh
"""Hold a placed level and its flow settings to the floorplan and scan targets.

Exit status: 0 when every check passes, 1 on a miss, 2 when an input can't be read.
"""

import argparse
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

import odb

# Targets from the statement of work and the floorplan document
TARGETS = {
    "epd_engine": {
        "utilization": 54.0,
        "aspect": 1.5,
        "chains": {"clk_core": [0, 1, 2, 3]},
        "asynchronous_ports": [],
        "supply_pin_layers": {"M6"},
    },
    "epd_top": {
        "utilization": 52.0,
        "aspect": 1.0 / 3.0,
        "chains": {"clk_fe": [0], "clk_core": [1, 2, 3]},
        "asynchronous_ports": ["rst_core_n", "rst_fe_n"],
        "supply_pin_layers": {"M9"},
        "engines": 4,
        "engine_channel_max": 12.0,
        "strip_min": 28.0,
        "engine_chains": 4,
    },
}
UTILIZATION_TOLERANCE = 2.0
ASPECT_TOLERANCE = 0.03
SRAM_CHANNEL_MIN = 10.0
SRAM_KEEPOUT_MIN = 4.0
FLUSH = 0.01
CORNER_SPAN = 10.0


class Unreadable(Exception):
    pass


class Checker:
    def __init__(self):
        self.misses = 0
        self.passes = 0

    def expect(self, condition, what, detail=""):
        if condition:
            self.passes += 1
        else:
            self.misses += 1
            print(f"MISS {what}" + (f": {detail}" if detail else ""))
        return condition

    def note(self, text):
        print(f"     {text}")


def read_settings(path):
    settings = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"settings {path}: {error}")
    for line in text.splitlines():
        match = re.match(r"export (\w+)=(.*)$", line)
        if match:
            words = shlex.split(match.group(2)) if match.group(2) else [""]
            settings[match.group(1)] = " ".join(words)
    if "DESIGN_NAME" not in settings:
        raise Unreadable(f"settings {path}: no DESIGN_NAME")
    return settings


def read_block(path):
    if not Path(path).is_file():
        raise Unreadable(f"database {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"database {path} holds no design")
    return db, chip.getBlock()


class Geometry:
    """Microns of one block."""

    def __init__(self, block):
        self.block = block
        self.unit = block.getDbUnitsPerMicron()
        core = block.getCoreArea()
        die = block.getDieArea()
        self.core = self.box(core)
        self.die = self.box(die)

    def box(self, rect):
        return tuple(value / self.unit for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def instance_box(self, inst):
        return self.box(inst.getBBox())


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith(
        ("TAPCELL", "FILLER", "DECAP")
    )


def utilization(block):
    geometry = Geometry(block)
    unit2 = geometry.unit**2
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / unit2
    x0, y0, x1, y1 = geometry.core
    return 100.0 * used / ((x1 - x0) * (y1 - y0))


def pin_face(inst, geometry):
    """Edge of a placed macro (W, E, S, N) that carries its signal pins."""
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        box = geometry.box(iterm.getBBox())
        xs.append((box[0] + box[2]) / 2)
        ys.append((box[1] + box[3]) / 2)
    if not xs:
        return None
    x0, y0, x1, y1 = geometry.instance_box(inst)
    if max(ys) - min(ys) > max(xs) - min(xs):
        return "W" if xs[0] - x0 < x1 - xs[0] else "E"
    return "S" if ys[0] - y0 < y1 - ys[0] else "N"


def face_strip(box, face, depth):
    """The strip of the given depth in front of one face of a box."""
    x0, y0, x1, y1 = box
    return {
        "W": (x0 - depth, y0, x0, y1),
        "E": (x1, y0, x1 + depth, y1),
        "S": (x0, y0 - depth, x1, y0),
        "N": (x0, y1, x1, y1 + depth),
    }[face]


def overlap(a, b):
    return a[0] < b[2] - FLUSH and b[0] < a[2] - FLUSH and a[1] < b[3] - FLUSH and b[1] < a[3] - FLUSH


def covers(outer, inner):
    return (
        outer[0] <= inner[0] + FLUSH
        and outer[1] <= inner[1] + FLUSH
        and outer[2] >= inner[2] - FLUSH
        and outer[3] >= inner[3] - FLUSH
    )


def channel_width(box, face, others, core):
    """Free distance in front of a pin face, to the next macro or the core edge."""
    x0, y0, x1, y1 = box
    if face == "W":
        limit = [core[0]] + [o[2] for o in others if o[2] <= x0 + FLUSH and o[1] < y1 and o[3] > y0]
        return x0 - max(limit)
    if face == "E":
        limit = [core[2]] + [o[0] for o in others if o[0] >= x1 - FLUSH and o[1] < y1 and o[3] > y0]
        return min(limit) - x1
    if face == "S":
        limit = [core[1]] + [o[3] for o in others if o[3] <= y0 + FLUSH and o[0] < x1 and o[2] > x0]
        return y0 - max(limit)
    limit = [core[3]] + [o[1] for o in others if o[1] >= y1 - FLUSH and o[0] < x1 and o[2] > x0]
    return min(limit) - y1


# Outline, utilization and macros

def check_outline(check, level, block, floorplan_block):
    target = TARGETS[level]
    x0, y0, x1, y1 = Geometry(block).core
    aspect = (y1 - y0) / (x1 - x0)
    check.expect(
        abs(aspect / target["aspect"] - 1) <= ASPECT_TOLERANCE,
        "core aspect (height over width)",
        f"{aspect:.3f} against {target['aspect']:.3f}",
    )
    start = utilization(floorplan_block)
    check.expect(
        abs(start - target["utilization"]) <= UTILIZATION_TOLERANCE,
        "starting utilization",
        f"{start:.1f}% against {target['utilization']:.0f}% (+-{UTILIZATION_TOLERANCE:.0f})",
    )
    check.note(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, utilization {start:.1f}% at the floorplan, "
               f"{utilization(block):.1f}% here")


def check_macros_legal(check, block):
    geometry = Geometry(block)
    grid = block.getTech().getManufacturingGrid() or 1
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    check.expect(macros, "macros present")
    boxes = []
    for inst in macros:
        name = inst.getName()
        box = geometry.instance_box(inst)
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed",
                     inst.getPlacementStatus())
        check.expect(covers(geometry.core, box), f"{name} inside the core", str(box))
        x, y = inst.getLocation()
        check.expect(x % grid == 0 and y % grid == 0, f"{name} on the manufacturing grid")
        for other_name, other in boxes:
            check.expect(not overlap(box, other), f"{name} clear of {other_name}")
        boxes.append((name, box))


def check_keepouts(check, block, srams):
    geometry = Geometry(block)
    soft = [geometry.box(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    for inst in srams:
        face = pin_face(inst, geometry)
        strip = face_strip(geometry.instance_box(inst), face, SRAM_KEEPOUT_MIN)
        check.expect(any(covers(blockage, strip) for blockage in soft),
                     f"{inst.getName()} soft keep-out of {SRAM_KEEPOUT_MIN} um at its {face} pin face")


def check_sram_channels(check, block, srams):
    geometry = Geometry(block)
    boxes = {inst.getName(): geometry.instance_box(inst) for inst in block.getInsts() if is_macro(inst)}
    for inst in srams:
        face = pin_face(inst, geometry)
        box = boxes[inst.getName()]
        others = [other for name, other in boxes.items() if name != inst.getName()]
        width = channel_width(box, face, others, geometry.core)
        check.expect(width >= SRAM_CHANNEL_MIN, f"{inst.getName()} channel at its {face} pin face",
                     f"{width:.2f} um, at least {SRAM_CHANNEL_MIN}")
        check.note(f"{inst.getName()}: {inst.getOrient()}, pins {face}, channel {width:.2f} um")


# Level plans

def check_engine_plan(check, block):
    geometry = Geometry(block)
    left, bottom, right, top = geometry.core
    wide = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"]
    tone = sorted((inst for inst in wide if "tone" in inst.getName().lower()), key=lambda inst: inst.getName())
    channel = [inst for inst in wide if inst not in tone]
    covariance = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256"]
    if not check.expect(len(tone) == 2 and len(channel) == 1 and len(covariance) == 1,
                        "two tone, one channel and one covariance SRAM"):
        return []
    box = {inst.getName(): geometry.instance_box(inst) for inst in tone + channel + covariance}

    def at(inst, orient, what, condition):
        check.expect(inst.getOrient() == orient and condition, f"{inst.getName()} {what}",
                     f"{inst.getOrient()} at {box[inst.getName()]}")

    tone0, tone1, channel, covariance = tone[0], tone[1], channel[0], covariance[0]
    at(tone0, "MY", "in MY at the northwest corner",
       abs(box[tone0.getName()][0] - left) < FLUSH and abs(box[tone0.getName()][3] - top) < FLUSH)
    at(covariance, "MY", "in MY on the west edge directly below tone SRAM 0",
       abs(box[covariance.getName()][0] - left) < FLUSH
       and 0 <= box[tone0.getName()][1] - box[covariance.getName()][3] <= 4.0)
    at(tone1, "R0", "in R0 at the northeast corner",
       abs(box[tone1.getName()][2] - right) < FLUSH and abs(box[tone1.getName()][3] - top) < FLUSH)
    at(channel, "R0", "in R0 at the southeast corner",
       abs(box[channel.getName()][2] - right) < FLUSH and abs(box[channel.getName()][1] - bottom) < FLUSH)
    return [tone0, tone1, channel, covariance]


def check_top_plan(check, block):
    target = TARGETS["epd_top"]
    geometry = Geometry(block)
    left, bottom, right, top = geometry.core
    engines = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "epd_engine"),
                     key=lambda inst: inst.getBBox().xMin())
    if not check.expect(len(engines) == target["engines"], f"{target['engines']} engines", str(len(engines))):
        return [], []
    boxes = [geometry.instance_box(inst) for inst in engines]
    check.expect(abs(boxes[0][0] - left) < FLUSH, "engine row starts at the west core edge")
    for inst, box in zip(engines, boxes):
        check.expect(inst.getOrient() == "R0", f"{inst.getName()} in R0", inst.getOrient())
        check.expect(abs(box[1] - boxes[0][1]) < FLUSH, f"{inst.getName()} in line with the row")
    for (west, west_box), (east, east_box) in zip(zip(engines, boxes), zip(engines[1:], boxes[1:])):
        gap = east_box[0] - west_box[2]
        check.expect(0 < gap <= target["engine_channel_max"] + FLUSH,
                     f"channel between {west.getName()} and {east.getName()}",
                     f"{gap:.2f} um, at most {target['engine_channel_max']}")
        channel = (west_box[2], west_box[1], east_box[0], west_box[3])
        rows = [row for row in block.getRows() if overlap(geometry.box(row.getBBox()), channel)]
        cells = [inst for inst in block.getInsts()
                 if not is_macro(inst) and inst.isPlaced() and overlap(geometry.instance_box(inst), channel)]
        check.expect(not rows and not cells, f"channel east of {west.getName()} plain",
                     f"{len(rows)} rows, {len(cells)} cells")
    south = boxes[0][1] - bottom
    north = top - boxes[0][3]
    check.expect(south >= target["strip_min"], "south strip height", f"{south:.2f} um")
    check.expect(north >= target["strip_min"], "north strip height", f"{north:.2f} um")
    check.note(f"strips {south:.2f} um south, {north:.2f} um north")

    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
    check.expect(len(srams) == 3, "three LLR and traceback SRAMs", str(len(srams)))
    for inst in srams:
        box = geometry.instance_box(inst)
        check.expect(abs(box[2] - right) < FLUSH and box[0] > boxes[-1][2],
                     f"{inst.getName()} against the east core edge at the east end", str(box))
    return srams, engines


# Pins

def pin_sides(level, geometry, engines_box):
    """Expected edge, layers and stretch along it for each port pattern."""
    left, bottom, right, top = geometry.die
    if level == "epd_engine":
        return [
            (r"(tone|cfg|llr)_", "N", {"M5"}, (left, right)),
            (r"(clk_core|rst_core_n|scan_)", "S", {"M5"}, (left, right)),
        ]
    row_top = engines_box[3]
    return [
        (r"(s_tone_|clk_fe$|rst_fe_n$)", "W", {"M4"}, (row_top, top)),
        (r"(clk_core|rst_core_n)$", "S", {"M5"}, (left, left + CORNER_SPAN)),
        (r"m_dci_", "E", {"M4"}, (bottom, top)),
        (r"scan_", "S", {"M5"}, (left, right)),
    ]


def check_pins(check, level, block, top_layer, engines):
    geometry = Geometry(block)
    layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    highest = layers.index(top_layer)
    engines_box = geometry.instance_box(engines[0]) if engines else None
    sides = pin_sides(level, geometry, engines_box)
    left, bottom, right, top = geometry.die
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            pin_layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            check.expect(pin_layers == TARGETS[level]["supply_pin_layers"], f"supply pin {name} layers",
                         " ".join(sorted(pin_layers)))
            continue
        rule = next((rule for rule in sides if re.match(rule[0], name)), None)
        if not check.expect(rule is not None, f"pin {name} has a planned side"):
            continue
        _, side, expected_layers, (low, high) = rule
        pins = bterm.getBPins()
        if not check.expect(len(pins) == 1 and pins[0].getPlacementStatus() in ("FIXED", "FIRM", "LOCKED"),
                            f"pin {name} placed and fixed"):
            continue
        boxes = list(pins[0].getBoxes())
        box = geometry.box(pins[0].getBBox())
        layer = boxes[0].getTechLayer().getName()
        edge = {"W": abs(box[0] - left), "E": abs(box[2] - right), "S": abs(box[1] - bottom),
                "N": abs(box[3] - top)}[side]
        along = (box[1] + box[3]) / 2 if side in ("W", "E") else (box[0] + box[2]) / 2
        check.expect(edge < FLUSH and low - FLUSH <= along <= high + FLUSH, f"pin {name} on the {side} edge",
                     f"at {box}")
        check.expect(layer in expected_layers and layers.index(layer) <= highest, f"pin {name} on {layer}")


# Flow settings and supplies

def check_settings(check, level, settings, limits):
    top_layer = limits.get("routing", {}).get("top_layer")
    if not check.expect(top_layer is not None, "top routing layer in the locked limits"):
        return None
    check.expect(settings.get("MAX_ROUTING_LAYER") == top_layer, "MAX_ROUTING_LAYER",
                 f"{settings.get('MAX_ROUTING_LAYER')} against {top_layer}")
    check.expect(settings.get("MIN_ROUTING_LAYER") == "M2", "MIN_ROUTING_LAYER", settings.get("MIN_ROUTING_LAYER"))
    check.expect(settings.get("DESIGN_NAME") == level, "settings belong to the level", settings.get("DESIGN_NAME"))
    return top_layer


def check_supplies(check, block, floorplan_block, odb_path):
    """Supply pins of the cells that the grid was built for, and the grid itself.

    Cells added by placement repair get their supply nets from the flow's
    global_connect at the final report, so they are counted but not judged here.
    """
    built = {inst.getName() for inst in floorplan_block.getInsts()}
    added = sum(1 for inst in block.getInsts() if inst.getName() not in built)
    check.note(f"{added} cells added since the floorplan, connected to the grid at the final report")
    unconnected = [
        f"{inst.getName()}/{iterm.getMTerm().getName()}"
        for inst in block.getInsts()
        if inst.getName() in built
        for iterm in inst.getITerms()
        if iterm.getSigType() in ("POWER", "GROUND")
        and (iterm.getNet() is None or iterm.getNet().getSigType() != iterm.getSigType())
    ]
    check.expect(not unconnected, "every supply pin on a supply net of its kind",
                 f"{len(unconnected)}, first {unconnected[:3]}")
    script = f"read_db {{{odb_path}}}\nforeach net {{VDD VSS}} {{ check_power_grid -net $net }}\n"
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", "/dev/stdin"], input=script,
                            capture_output=True, text=True)
    check.expect(result.returncode == 0 and result.stdout.count("PSM-0040") == 2,
                 "VDD and VSS grids connected (check_power_grid)",
                 " ".join(line for line in result.stdout.splitlines() if "PSM" in line)[:300])


# Scan chains

BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        master = cell.getMaster().getName()
        if master.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif BUFFER.match(master):
            net = cell.findITerm("A").getNet()
        else:
            return None
    return None


def scan_loads(net):
    """Scan inputs, hardened-block pins and ports reached from a net through buffers and inverters."""
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        found.extend(("port", bterm) for bterm in current.getBTerms() if bterm.getName().startswith("scan_out"))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            cell = iterm.getInst()
            master = cell.getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                found.append(("flop", iterm))
            elif is_macro(cell) and iterm.getMTerm().getName().startswith("scan_in"):
                found.append(("block", iterm))
            elif BUFFER.match(master):
                pending.extend(out.getNet() for out in cell.getITerms() if out.isOutputSignal())
    return found


def first_stage(flop, domain, asynchronous_ports):
    """True for a synchronizer's first stage: D from another domain or from an asynchronous port."""
    net = flop.findITerm("D").getNet()
    for _ in range(8):
        if net is None:
            return False
        if any(bterm.getName() in asynchronous_ports for bterm in net.getBTerms()):
            return True
        source = driver(net)
        if source is None:
            return False
        cell = source.getInst()
        if cell.getMaster().getName().startswith(("SDF", "DFF")):
            return clock_port(cell.findITerm("CLK")) != domain
        if not BUFFER.match(cell.getMaster().getName()):
            return False
        net = cell.findITerm("A").getNet()
    return False


def check_chains(check, level, block):
    target = TARGETS[level]
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("SDF", "DFF"))]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    check.expect(not plain, "every flop a scan flop", f"{len(plain)} plain, first {plain[:3]}")
    on_chain = {}
    for domain, chains in target["chains"].items():
        for chain in chains:
            port = block.findBTerm(f"scan_in[{chain}]")
            if not check.expect(port is not None and port.getNet() is not None, f"scan_in[{chain}] connected"):
                continue
            length, last = 0, None
            loads = scan_loads(port.getNet())
            while True:
                if not check.expect(len(loads) == 1, f"chain {chain} continues after {length} flops",
                                    f"{len(loads)} scan loads"):
                    break
                kind, item = loads[0]
                if kind != "flop":
                    check.expect(kind == "port" and item.getName() == f"scan_out[{chain}]",
                                 f"chain {chain} ends on scan_out[{chain}]", item.getName())
                    break
                flop = item.getInst()
                if not check.expect(flop.getName() not in on_chain, f"{flop.getName()} on one chain only"):
                    break
                on_chain[flop.getName()] = chain
                check.expect(clock_port(flop.findITerm("CLK")) == domain, f"{flop.getName()} clocked by {domain}")
                length, last = length + 1, flop
                loads = scan_loads(flop.findITerm("QN").getNet())
            if last is not None:
                check.expect(not first_stage(last, domain, target["asynchronous_ports"]),
                             f"chain {chain} does not end on a synchronizer's first stage", last.getName())
            check.note(f"chain {chain} ({domain}): {length} flops")
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    check.expect(not missing, "every scan flop on a chain", f"{len(missing)} off, first {missing[:3]}")


def check_engine_chains(check, block, engines):
    """At the top, chains 4 + 4k + j run through scan_in[j] and scan_out[j] of engine k, west to east."""
    per_engine = TARGETS["epd_top"]["engine_chains"]
    for index, engine in enumerate(engines):
        for lane in range(per_engine):
            chain = per_engine + per_engine * index + lane
            port = block.findBTerm(f"scan_in[{chain}]")
            loads = scan_loads(port.getNet()) if port is not None else []
            check.expect(
                len(loads) == 1 and loads[0][0] == "block" and loads[0][1].getInst() == engine
                and loads[0][1].getMTerm().getName() == f"scan_in[{lane}]",
                f"scan_in[{chain}] reaches {engine.getName()}/scan_in[{lane}]")
            output = engine.findITerm(f"scan_out[{lane}]")
            loads = scan_loads(output.getNet()) if output is not None else []
            check.expect(len(loads) == 1 and loads[0][0] == "port" and loads[0][1].getName() == f"scan_out[{chain}]",
                         f"{engine.getName()}/scan_out[{lane}] reaches scan_out[{chain}]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--odb", required=True, help="placed database (3_place.odb)")
    parser.add_argument("--settings", required=True, help="vars.sh written by ORFS 'make vars'")
    parser.add_argument("--limits", help="locked limits (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--floorplan", help="floorplan database (default 2_floorplan.odb beside --odb); an ECO "
                        "variant holds none, so its routed run's")
    args = parser.parse_args()

    check = Checker()
    try:
        settings = read_settings(args.settings)
        limits_path = Path(args.limits or f"signoff/{args.level}.limits.toml")
        try:
            limits = tomllib.loads(limits_path.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Unreadable(f"limits {limits_path}: {error}")
        _, block = read_block(args.odb)
        _, floorplan_block = read_block(args.floorplan or Path(args.odb).with_name("2_floorplan.odb"))
        if block.getName() != args.level:
            raise Unreadable(f"{args.odb} holds {block.getName()}, not {args.level}")
        placed = [inst for inst in block.getInsts() if not is_macro(inst) and not is_physical(inst.getMaster())]
        if not placed or not all(inst.isPlaced() for inst in placed):
            raise Unreadable(f"{args.odb} is not placed")

        top_layer = check_settings(check, args.level, settings, limits)
        check_outline(check, args.level, block, floorplan_block)
        check_macros_legal(check, block)
        if args.level == "epd_engine":
            srams, engines = check_engine_plan(check, block), []
        else:
            srams, engines = check_top_plan(check, block)
        check_keepouts(check, block, srams)
        check_sram_channels(check, block, srams)
        if top_layer is not None:
            check_pins(check, args.level, block, top_layer, engines)
        check_supplies(check, block, floorplan_block, Path(args.odb).resolve())
        check_chains(check, args.level, block)
        if engines:
            check_engine_chains(check, block, engines)
    except Unreadable as error:
        print(f"ERROR {error}")
        sys.exit(2)

    print(f"{args.level}: {check.passes} passed, {check.misses} missed")
    sys.exit(1 if check.misses else 0)


main()
