#!/usr/bin/env python3
# usage: scripts/check_targets.py [--host-final-def PATH ...], or the same names in the environment

import argparse
import gzip
import os
import re
import sys
from collections import Counter

WITHDRAWN = "fakeregfile_128x64"
TABLE_MACRO = "fakeram_256x64"
BUFFER_MACRO = "fakeregfile_64x64"
PARTITION = "rre_host"
PARTITIONS = [f"u_host{index}" for index in range(8)]
PHYSICAL_CLASSES = {"SPACER", "WELLTAP"}

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 0.5
CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT = 25.0
PLANNED_CELLS = 192000
BLOCK_MACROS = {TABLE_MACRO: 8, BUFFER_MACRO: 96}


class InputError(Exception):
    pass


def read_text(path):
    if not path or not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if not text.strip():
        raise InputError(f"{path}: empty")
    return text


# sites and macros of the LEFs, with class and size
def read_lefs(paths):
    sites = {}
    masters = {}
    for path in paths:
        name = None
        kind = None
        definitions = False
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                definitions = True
            if definitions:
                definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] in ("MACRO", "SITE") and len(words) >= 2:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    masters[name] = {"class": None, "size": None, "lef": path}
                continue
            if name is None:
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and kind == "MACRO" and masters[name]["class"] is None:
                masters[name]["class"] = [word for word in words[1:] if word != ";"]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if kind == "SITE":
                    sites[name] = size
                elif masters[name]["size"] is None:
                    masters[name]["size"] = size
    for name, master in masters.items():
        if not master["class"] or not master["size"]:
            raise InputError(f"{master['lef']}: macro {name} has no CLASS or SIZE")
    return sites, masters


def is_physical(master):
    return any(word in PHYSICAL_CLASSES for word in master["class"])


def is_block(master):
    return master["class"][0] == "BLOCK"


def master_area(master):
    return master["size"][0] * master["size"][1]


# units, die, rows and components of a DEF
def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise InputError(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x), int(y), int(count_x or 1), int(count_y or 1), int(step_x or 0), int(step_y or 0)))
    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise InputError(f"{path}: cannot read component '{statement[:60]}'")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        components.append({
            "name": match.group(1),
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "N",
        })
    if len(components) != int(section.group(1)):
        raise InputError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return {
        "path": path,
        "scale": int(units.group(1)),
        "die": tuple(int(value) for value in die.groups()),
        "rows": rows,
        "components": components,
    }


# the core is the bounding box of the rows, as the placer derives it
def core_area_um2(design, sites):
    if not design["rows"]:
        raise InputError(f"{design['path']}: no rows")
    scale = design["scale"]
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise InputError(f"{design['path']}: site {site} is in no LEF")
        width, height = sites[site]
        boxes.append((x, y,
                      x + (count_x - 1) * step_x + round(width * scale),
                      y + (count_y - 1) * step_y + round(height * scale)))
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    return (x1 - x0) * (y1 - y0) / scale ** 2, ((x1 - x0) / scale, (y1 - y0) / scale)


def master_of(name, masters, where):
    if name not in masters:
        raise InputError(f"{where}: cell {name} is in no LEF")
    return masters[name]


def placed_area(design, masters):
    cells = 0.0
    macros = 0.0
    for component in design["components"]:
        master = master_of(component["master"], masters, design["path"])
        if is_block(master):
            macros += master_area(master)
        elif not is_physical(master) or "WELLTAP" in master["class"]:
            cells += master_area(master)
    return cells, macros


# cells of a netlist's top module, counted through any modules that the file defines
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "parameter", "localparam", "defparam", "specify", "endspecify", "timescale"}


def read_netlist(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S):
        name, body = match.groups()
        cells = Counter()
        statements = body.split(";")
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in KEYWORDS or word.startswith("`"):
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise InputError(f"{path}: cannot read '{statement[:60]}' in module {name}")
            cells[instance.group(1)] += 1
        modules[name] = cells
    if top not in modules:
        raise InputError(f"{path}: no module {top}")

    def flatten(name, depth):
        if depth > 64:
            raise InputError(f"{path}: module hierarchy too deep at {name}")
        total = Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, leaf_count in flatten(cell, depth + 1).items():
                    total[leaf] += leaf_count * count
            else:
                total[cell] += count
        return total

    return flatten(top, 0)


def classify(cells, masters, path, partition_ok):
    logic = Counter()
    macros = Counter()
    partitions = 0
    for cell, count in cells.items():
        if partition_ok and cell == PARTITION:
            partitions += count
            continue
        master = master_of(cell, masters, path)
        if is_block(master):
            macros[cell] += count
        elif not is_physical(master):
            logic[cell] += count
    return logic, macros, partitions


def slvt(logic):
    return sum(count for cell, count in logic.items() if cell.endswith("_ASAP7_75t_SL"))


# scan flops replace the plain flops after the floorplan, which is sized for them
def scan_twin(name):
    match = re.match(r"^DFF([HL])QNx([1-3])_ASAP7_75t_(SL|L|R)$", name)
    return f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}" if match else None


def box_of(component, size, scale):
    width, height = (round(value * scale) for value in size)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def contains(path, pattern):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    if os.path.getsize(path) == 0:
        raise InputError(f"{path}: empty")
    needle = pattern.encode()
    opener = gzip.open if path.endswith(".gz") else open
    count = 0
    tail = b""
    try:
        with opener(path, "rb") as handle:
            while True:
                chunk = handle.read(1 << 24)
                if not chunk:
                    break
                data = tail + chunk
                count += data.count(needle)
                tail = data[-(len(needle) - 1):]
    except OSError as error:
        raise InputError(f"{path}: {error}")
    return count


def main():
    build = os.environ.get("BUILD", "build")
    platform = os.environ.get("PLATFORM_DIR", "build/platform/asap7")
    lef_dir = os.path.join(platform, "lef")
    defaults = {
        "TECH_LEF": os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
        "CELL_LEFS": " ".join(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")),
        "MACRO_LEFS": " ".join(os.path.join(lef_dir, f"{macro}.lef") for macro in (TABLE_MACRO, BUFFER_MACRO)),
        "HOST_ABSTRACT_LEF": f"{build}/host/abstract/rre_host.lef",
        "HOST_NETLIST": f"{build}/host/synth/rre_host.v",
        "HOST_PLACED_DEF": f"{build}/host/place.def",
        "HOST_FINAL_DEF": f"{build}/host/final.def",
        "HOST_FINAL_NETLIST": f"{build}/host/final.v",
        "HOST_GDS": f"{build}/host/final.gds",
        "TOP_NETLIST": f"{build}/top/synth/rre_top.v",
        "TOP_PLACED_DEF": f"{build}/top/place.def",
        "TOP_FINAL_DEF": f"{build}/top/final.def",
        "TOP_FINAL_NETLIST": f"{build}/top/final.v",
        "TOP_GDS": f"{build}/top/final.gds",
    }
    parser = argparse.ArgumentParser(description="Targets of the specification beyond the sign-off command.")
    for name, default in defaults.items():
        parser.add_argument("--" + name.lower().replace("_", "-"), dest=name, default=os.environ.get(name, default),
                            metavar="PATH", help=f"default ${name} or {default}")
    parser.add_argument("--platform-dir", default=platform, metavar="PATH", help="platform copy of the flow")
    args = parser.parse_args()
    paths = vars(args)

    failures = []

    def verdict(target, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {target}: {text}")
        if not ok:
            failures.append(target)

    def info(target, text):
        print(f"info  {target}: {text}")

    def measure(target, function):
        try:
            function()
        except InputError as error:
            verdict(target, False, f"cannot be measured, {error}")
        except (ValueError, IndexError, KeyError, ZeroDivisionError) as error:
            verdict(target, False, f"cannot be measured, {type(error).__name__} {error}")

    cache = {}

    def cached(key, function):
        if key not in cache:
            cache[key] = function()
        return cache[key]

    def lefs():
        files = [paths["TECH_LEF"]] + paths["CELL_LEFS"].split() + paths["MACRO_LEFS"].split() + [paths["HOST_ABSTRACT_LEF"]]
        return cached("lef", lambda: read_lefs(files))

    def design(key):
        return cached(key, lambda: read_def(paths[key]))

    def netlist(key, top):
        return cached(key, lambda: read_netlist(paths[key], top))

    # utilization
    def utilization():
        sites, masters = lefs()
        placed = design("HOST_PLACED_DEF")
        core, (core_width, core_height) = core_area_um2(placed, sites)
        cells = 0.0
        scan = 0.0
        macros = 0.0
        for cell, count in netlist("HOST_NETLIST", PARTITION).items():
            master = master_of(cell, masters, paths["HOST_NETLIST"])
            if is_block(master):
                macros += count * master_area(master)
                continue
            cells += count * master_area(master)
            twin = scan_twin(cell)
            if twin:
                scan += count * (master_area(master_of(twin, masters, "scan twin")) - master_area(master))
        floorplan = 100.0 * (cells + scan + macros) / core
        stages = []
        for key, stage in (("HOST_PLACED_DEF", "placed"), ("HOST_FINAL_DEF", "routed")):
            layout = design(key)
            layout_core, _ = core_area_um2(layout, sites)
            layout_cells, layout_macros = placed_area(layout, masters)
            stages.append((stage, 100.0 * (layout_cells + layout_macros) / layout_core, layout_cells, layout_macros, layout_core))
        verdict("utilization", abs(floorplan - UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"floorplan {floorplan:.2f}%, limit {UTILIZATION:.0f}% within {UTILIZATION_TOLERANCE} points at the floorplan; "
                + ", ".join(f"{stage} {figure:.2f}%" for stage, figure, _, _, _ in stages)
                + " reported only, since the target sizes the outline and buffers, clock tree and repair then fill it")
        info("utilization", f"floorplan: {cells:.1f} um2 of synthesized cells, {scan:.1f} um2 of scan flop growth, "
             f"{macros:.1f} um2 of macros, core {core_width:.3f} x {core_height:.3f} um")
        for stage, figure, layout_cells, layout_macros, layout_core in stages:
            info("utilization", f"{stage}: {layout_cells:.1f} um2 of cells and taps, {layout_macros:.1f} um2 of macros, "
                 f"core {layout_core:.1f} um2, fillers and decaps left out")

    measure("utilization", utilization)

    # channels between partitions
    def channels():
        _, masters = lefs()
        top = design("TOP_FINAL_DEF")
        scale = top["scale"]
        size = master_of(PARTITION, masters, paths["HOST_ABSTRACT_LEF"])["size"]
        found = {component["name"]: component for component in top["components"] if component["master"] == PARTITION}
        missing = [name for name in PARTITIONS if name not in found or found[name]["status"] == "UNPLACED"]
        if missing or len(found) != len(PARTITIONS):
            raise InputError(f"{paths['TOP_FINAL_DEF']}: partitions missing or unplaced {missing}, "
                             f"{len(found)} instances of {PARTITION}")
        boxes = {name: box_of(found[name], size, scale) for name in PARTITIONS}
        rows = {}
        for name in sorted(PARTITIONS, key=lambda name: boxes[name][1]):
            row = next((bottom for bottom, names in rows.items() if boxes[names[0]][3] > boxes[name][1]), boxes[name][1])
            rows.setdefault(row, []).append(name)
        if len(rows) != 2:
            raise InputError(f"{paths['TOP_FINAL_DEF']}: partitions stand in {len(rows)} rows, not 2")
        gaps = []
        for bottom in sorted(rows):
            names = sorted(rows[bottom], key=lambda name: boxes[name][0])
            for west, east in zip(names, names[1:]):
                gaps.append(((boxes[east][0] - boxes[west][2]) / scale, west, east))
        die = top["die"]
        south, north = sorted(rows)
        south_names = sorted(rows[south], key=lambda name: boxes[name][0])
        north_names = sorted(rows[north], key=lambda name: boxes[name][0])
        margins = [
            ("west of " + south_names[0], boxes[south_names[0]][0] - die[0]),
            ("west of " + north_names[0], boxes[north_names[0]][0] - die[0]),
            ("east of " + south_names[-1], die[2] - boxes[south_names[-1]][2]),
            ("south of the south row", min(boxes[name][1] for name in south_names) - die[1]),
            ("north of the north row", die[3] - max(boxes[name][3] for name in north_names)),
        ]
        spine = (min(boxes[name][1] for name in north_names) - max(boxes[name][3] for name in south_names)) / scale

        widest = max(gaps)
        narrowest = min(gaps)
        verdict("channels", widest[0] <= CHANNEL_LIMIT_UM and narrowest[0] >= 0,
                f"widest {widest[0]:.3f} um between {widest[1]} and {widest[2]}, narrowest {narrowest[0]:.3f} um, "
                f"limit {CHANNEL_LIMIT_UM:.0f} um on each of the {len(gaps)} channels between neighbours in a row")
        for width, west, east in gaps:
            info("channels", f"{west} to {east} {width:.3f} um")
        info("channels", "die edge margins, reported only since the outline sets them as margins and not as channels: "
             + ", ".join(f"{where} {width / scale:.3f} um" for where, width in margins))
        info("channels", f"spine {spine:.3f} um between the rows, which holds the top's logic and is not a plain channel")

    measure("channels", channels)

    # SLVT share
    def slvt_share():
        _, masters = lefs()
        host, _, _ = classify(netlist("HOST_FINAL_NETLIST", PARTITION), masters, paths["HOST_FINAL_NETLIST"], False)
        top, _, partitions = classify(netlist("TOP_FINAL_NETLIST", "rre_top"), masters, paths["TOP_FINAL_NETLIST"], True)
        if not sum(host.values()) or not sum(top.values()):
            raise InputError("a final netlist holds no logic cells")
        shares = {
            "partition": (slvt(host), sum(host.values())),
            "top": (slvt(top), sum(top.values())),
            "block": (partitions * slvt(host) + slvt(top), partitions * sum(host.values()) + sum(top.values())),
        }
        text = ", ".join(f"{level} {100.0 * low / total:.2f}% ({low} of {total})" for level, (low, total) in shares.items())
        worst = max(100.0 * low / total for low, total in shares.values())
        verdict("slvt", worst <= SLVT_LIMIT,
                f"{text}, limit {SLVT_LIMIT:.0f}% at each level and for the block of {partitions} partitions and the top, "
                f"final netlists, fillers, decaps and taps left out")

    measure("slvt", slvt_share)

    # cell count
    def cell_count():
        _, masters = lefs()
        figures = []
        for stage, host_key, top_key in (("synthesis", "HOST_NETLIST", "TOP_NETLIST"),
                                         ("final", "HOST_FINAL_NETLIST", "TOP_FINAL_NETLIST")):
            host, _, _ = classify(netlist(host_key, PARTITION), masters, paths[host_key], False)
            top, _, partitions = classify(netlist(top_key, "rre_top"), masters, paths[top_key], True)
            if not sum(host.values()) or not sum(top.values()) or not partitions:
                raise InputError(f"{stage} netlists hold no cells or no partition")
            block = partitions * sum(host.values()) + sum(top.values())
            figures.append((stage, block, sum(host.values()), sum(top.values()), partitions))
        verdict("cells", True,
                ", ".join(f"{stage} {block:,} ({100.0 * (block - PLANNED_CELLS) / PLANNED_CELLS:+.1f}%)"
                          for stage, block, _, _, _ in figures)
                + f" against about {PLANNED_CELLS:,}; the requirement gives no tolerance, so the figure is reported "
                "and fails only when a netlist cannot be counted")
        for stage, block, host, top, partitions in figures:
            info("cells", f"{stage}: partition {host:,}, top {top:,}, block {partitions} x {host:,} + {top:,} = {block:,} "
                 "logic cells, fillers, decaps, taps and macros left out")

    measure("cells", cell_count)

    # macros
    def macro_count():
        _, masters = lefs()
        host = design("HOST_FINAL_DEF")
        top = design("TOP_FINAL_DEF")
        per_partition = Counter()
        unplaced = []
        for component in host["components"]:
            if is_block(master_of(component["master"], masters, host["path"])):
                per_partition[component["master"]] += 1
                if component["status"] == "UNPLACED":
                    unplaced.append(component["name"])
        partitions = 0
        in_top = Counter()
        for component in top["components"]:
            if component["master"] == PARTITION:
                partitions += component["status"] != "UNPLACED"
            elif is_block(master_of(component["master"], masters, top["path"])):
                in_top[component["master"]] += 1
        block = Counter({name: partitions * count for name, count in per_partition.items()}) + in_top
        total = sum(block.values())
        verdict("macros", total == sum(BLOCK_MACROS.values()) and block == Counter(BLOCK_MACROS) and not unplaced,
                f"{total} placed ({', '.join(f'{block[name]} {name}' for name in sorted(block))}), "
                f"{sum(per_partition.values())} in each of {partitions} placed partitions and {sum(in_top.values())} in the top, "
                f"limit exactly {sum(BLOCK_MACROS.values())} ({', '.join(f'{count} {name}' for name, count in BLOCK_MACROS.items())})"
                + (f", unplaced {unplaced[:4]}" if unplaced else ""))

    measure("macros", macro_count)

    # withdrawn register file
    def withdrawn():
        files = [paths[key] for key in ("HOST_NETLIST", "HOST_FINAL_NETLIST", "HOST_PLACED_DEF", "HOST_FINAL_DEF",
                                        "HOST_GDS", "HOST_ABSTRACT_LEF", "TOP_NETLIST", "TOP_FINAL_NETLIST",
                                        "TOP_PLACED_DEF", "TOP_FINAL_DEF", "TOP_GDS")]
        files += [os.path.join(paths["platform_dir"], name) for name in ("macros.txt", "config.mk")]
        hits = []
        mentions = 0
        unreadable = []
        for path in files:
            try:
                count = contains(path, WITHDRAWN)
            except InputError as error:
                unreadable.append(str(error))
                continue
            mentions += count
            if count:
                hits.append(f"{path} ({count})")
        listed = [path for path in paths["MACRO_LEFS"].split() if WITHDRAWN in path]
        named = []
        for folder, _, names in os.walk(paths["platform_dir"]):
            named += [os.path.join(folder, name) for name in names if WITHDRAWN in name]
        if not os.path.isdir(paths["platform_dir"]):
            unreadable.append(f"{paths['platform_dir']}: missing")
        ok = not (hits or listed or named or unreadable)
        verdict("withdrawn", ok,
                f"{WITHDRAWN} found {mentions} times in {len(files)} netlists, DEFs, GDS files and macro lists, "
                f"{len(named)} platform files and {len(listed)} flow macro LEFs, limit none"
                + (f"; in {', '.join(hits)}" if hits else "")
                + (f"; files {', '.join(named + listed)}" if named or listed else "")
                + (f"; cannot read {', '.join(unreadable)}" if unreadable else ""))

    measure("withdrawn", withdrawn)

    if failures:
        print(f"targets: {len(failures)} failed ({', '.join(failures)})")
        return 1
    print("targets: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
