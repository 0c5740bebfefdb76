#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

LEVELS = {"host": "rre_host", "top": "rre_top"}
STANDARD_CELL = re.compile(r".*_ASAP7_75t_(L|R|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
ANONYMOUS = re.compile(r"^_\d+_$")

# cells that the layout flow adds, by the name it gives them
FLOW_NAMES = [
    ("port buffers", re.compile(r"^(input|output|scan_out_buffer)\d+$")),
    ("slew and design repair", re.compile(r"^(load_slew|max_cap|max_length|wire|fanout)\d+$")),
    ("setup repair buffers", re.compile(r"^(rebuffer|split)\d+$")),
    ("setup repair gates", re.compile(r"^(remap|clone)\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_\S+|clkload\d+|clk_memory_buffer\d+|\w+_clk_delay\d+)$")),
]
CLASSES = ["logic", "macros"] + [name for name, _ in FLOW_NAMES] + ["taps and end caps", "ties", "decap", "fill", "other"]


class ReportError(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    return path.read_text()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in read(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[:1] == ["PIN"] and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions[macro][pin] = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def split_bits(text, buses):
    text = text.strip()
    if text.startswith("{"):
        return [bit for part in text[1:-1].split(",") for bit in split_bits(part, buses)]
    name = unescape(text)
    if name in buses:
        high, low = buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path, top):
    text = read(path)
    module = re.search(rf"^module\s+{top}\b.*?^endmodule", text, re.S | re.M)
    if not module:
        raise ReportError(f"{path} has no module {top}")
    body = module.group(0)
    ports = {}
    buses = {}
    for kind, high, low, names in re.findall(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = unescape(name)
            if high:
                buses[name] = (int(high), int(low))
            if kind != "wire":
                ports[name] = kind
    instances = {}
    for master, name, pins in re.findall(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: split_bits(net, buses) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        instances[unescape(name)] = (master, connections)
    return ports, instances


def unit_of(name):
    parts = name.split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return None


def by_unit(top, path, instances, directions, partition_ports):
    count_line = re.search(r"^cells (\d+)$", read(path.parent / "results.txt"), re.M)
    if not count_line:
        raise ReportError(f"no cell count in {path.parent / 'results.txt'}")
    if int(count_line.group(1)) != len(instances):
        raise ReportError(f"{len(instances)} instances read from {path}, synthesis reports {count_line.group(1)}")

    # drivers and loads of every net bit
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, connections) in instances.items():
        pins = partition_ports if master == LEVELS["host"] else directions.get(master)
        if pins is None:
            raise ReportError(f"no pin directions for {master} ({name})")
        for pin, bits in connections.items():
            if pin not in pins:
                raise ReportError(f"no direction for pin {pin} of {master} ({name})")
            for bit in bits:
                if pins[pin] == "OUTPUT":
                    driver[bit] = name
                else:
                    loads[bit].append(name)

    def walk(starts, forward):
        seen = set()
        pending = list(starts)
        while pending:
            name = pending.pop()
            for pin, bits in instances[name][1].items():
                master = instances[name][0]
                output = (partition_ports if master == LEVELS["host"] else directions[master])[pin] == "OUTPUT"
                if output != forward:
                    continue
                for bit in bits:
                    for other in (loads[bit] if forward else [driver.get(bit)]):
                        if other and ANONYMOUS.match(other) and other not in seen:
                            seen.add(other)
                            pending.append(other)
        return seen

    # Logic counts with the unit whose registers or memories it feeds, else with the unit that feeds it.
    named = collections.defaultdict(list)
    for name, (master, _) in instances.items():
        if not ANONYMOUS.match(name) and master != LEVELS["host"]:
            named[unit_of(name)].append(name)
    feeds = collections.defaultdict(set)
    fed = collections.defaultdict(set)
    for unit, names in named.items():
        for cell in walk(names, forward=False):
            feeds[cell].add(unit)
        for cell in walk(names, forward=True):
            fed[cell].add(unit)

    rows = collections.defaultdict(lambda: {"copies": set(), "cells": 0, "registers": 0, "macros": 0})
    for name, (master, _) in instances.items():
        if master == LEVELS["host"]:
            key = "partitions"
            rows[key]["copies"].add(name)
        elif not ANONYMOUS.match(name):
            unit = unit_of(name)
            key = re.sub(r"\d+", "*", unit) if unit else f"{top}, outside the units"
            rows[key]["copies"].add(unit)
        else:
            units = feeds.get(name) or fed.get(name) or set()
            if len(units) > 1:
                key = "shared by several units"
            elif not units:
                key = "ports and partitions only"
            else:
                unit = next(iter(units))
                key = re.sub(r"\d+", "*", unit) if unit else f"{top}, outside the units"
                rows[key]["copies"].add(unit)
        rows[key]["cells"] += 1
        rows[key]["registers"] += bool(REGISTER.match(master))
        rows[key]["macros"] += not STANDARD_CELL.match(master)
    return rows


def read_def(path):
    text = read(path)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ReportError(f"{path} has no COMPONENTS section")
    components = [(unescape(name), master) for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)]
    if len(components) != int(section.group(1)):
        raise ReportError(f"{path} declares {section.group(1)} components, {len(components)} were read")
    return components


def layout_class(name, master, synthesized):
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("TAPCELL"):
        return "taps and end caps"
    if master.startswith(("TIEHI", "TIELO")):
        return "ties"
    for kind, pattern in FLOW_NAMES:
        if pattern.match(name):
            return kind
    if name in synthesized or ANONYMOUS.match(name):
        return "logic" if STANDARD_CELL.match(master) else "macros"
    return "other"


def endpoint_class(name, pin):
    """a load of a hold buffer chain, as hierarchy with indices collapsed and the pin"""
    parts = [re.sub(r"\[\d+\]", "[*]", part) for part in name.split(".")]
    parts = [re.sub(r"\d+", "*", part) if ANONYMOUS.match(part) else part for part in parts]
    if len(parts) > 1:
        parts[-1] = re.sub(r"\[\d+\]|\$.*$", "", parts[-1])
        return ".".join(parts) + "/" + pin
    if ANONYMOUS.match(name):
        return "unnamed logic/" + pin
    for kind, pattern in FLOW_NAMES:
        if pattern.match(name):
            return f"{kind}/{pin}"
    return name + "/" + pin


def port_group(bit):
    """a port bit as its group of ports, such as ch*_cpl_data"""
    return "port " + re.sub(r"\d+", "*", bit.split("[")[0])


def hold_chains(path, top, directions, partition_ports):
    """each chain of hold buffers of a final netlist, followed from its first buffer to the
    loads at its end, with the kind of net that feeds it"""
    ports, instances = read_netlist(path, top)
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, connections) in instances.items():
        pins = partition_ports if master == LEVELS["host"] else directions.get(master)
        if pins is None:
            raise ReportError(f"no pin directions for {master} ({name})")
        for pin, bits in connections.items():
            if pin not in pins:
                raise ReportError(f"no direction for pin {pin} of {master} ({name})")
            for bit in bits:
                if pins[pin] == "OUTPUT":
                    driver[bit] = (name, pin)
                else:
                    loads[bit].append((name, pin))
    hold = {name for name in instances if re.match(r"^hold\d+$", name)}
    heads = []
    for name in sorted(hold):
        source = instances[name][1]["A"][0]
        fed_by = driver.get(source)
        if not (fed_by and fed_by[0] in hold):
            heads.append(name)
    classes = collections.defaultdict(lambda: {"chains": 0, "buffers": 0, "loads": 0})
    origins = collections.defaultdict(lambda: {"chains": 0, "buffers": 0})
    counted = 0
    for head in heads:
        source = instances[head][1]["A"][0]
        fed_by = driver.get(source)
        if fed_by is None:
            origin = port_group(source) if ports.get(source.split("[")[0]) == "input" else "undriven net"
        elif instances[fed_by[0]][0] == LEVELS["host"]:
            origin = "partition output"
        elif re.match(r"^input\d+$", fed_by[0]):
            # the port, through any hold buffers ahead of its buffer
            bit = instances[fed_by[0]][1]["A"][0]
            while driver.get(bit) and driver[bit][0] in hold:
                bit = instances[driver[bit][0]][1]["A"][0]
            origin = port_group(bit) + " (its buffer)"
        elif REGISTER.match(instances[fed_by[0]][0]):
            origin = "register"
        else:
            origin = "logic"
        buffers = 0
        ends = []
        pending = [head]
        while pending:
            name = pending.pop()
            buffers += 1
            for bit in instances[name][1]["Y"]:
                if ports.get(bit.split("[")[0]) == "output":
                    ends.append("output port")
                for load, pin in loads[bit]:
                    if load in hold:
                        pending.append(load)
                    elif instances[load][0] == LEVELS["host"]:
                        ends.append(f"partition input {pin}")
                    else:
                        ends.append(endpoint_class(load, pin))
        counted += buffers
        group = origin.replace(" (its buffer)", "")
        origins[group]["chains"] += 1
        origins[group]["buffers"] += buffers
        for end in set(ends):
            key = (end, origin)
            classes[key]["chains"] += 1
            classes[key]["loads"] += ends.count(end)
            classes[key]["buffers"] += buffers
    if counted != len(hold):
        raise ReportError(f"{path}: {len(hold)} hold buffers, {counted} of them on chains from a first buffer")
    return len(hold), len(heads), classes, origins


def report(build, lefs, out):
    if out:
        Path(out).unlink(missing_ok=True)
    directions = lef_directions(lefs)
    paths = {level: Path(build) / level / "synth" / f"{top}.v" for level, top in LEVELS.items()}
    host_ports, host_instances = read_netlist(paths["host"], LEVELS["host"])
    partition_ports = {name: kind.upper() for name, kind in host_ports.items()}
    lines = []
    failed = []
    for level, top in LEVELS.items():
        instances = host_instances if level == "host" else read_netlist(paths[level], top)[1]
        rows = by_unit(top, paths[level], instances, directions, partition_ports)
        total = sum(row["cells"] for row in rows.values())
        lines += [f"{top}: synthesis, {paths[level]}",
                  "logic counts with the unit whose registers or memories it feeds, else with the unit that feeds it", "",
                  f"{'unit':34} {'copies':>6} {'cells':>8} {'registers':>9} {'macros':>6}"]
        for key, row in sorted(rows.items(), key=lambda item: -item[1]["cells"]):
            copies = len(row["copies"]) or ""
            lines.append(f"{key:34} {copies:>6} {row['cells']:>8} {row['registers']:>9} {row['macros']:>6}")
        lines += [f"{'total':34} {'':>6} {total:>8}", ""]

        def_path = Path(build) / level / "final.def"
        counts = collections.Counter()
        unknown = []
        for name, master in read_def(def_path):
            kind = layout_class(name, master, instances)
            counts[kind] += 1
            if kind == "other":
                unknown.append(f"{name} ({master})")
        placed = sum(counts.values()) - counts["decap"] - counts["fill"]
        lines += [f"{top}: layout, {def_path} (shares without decap and fill)", "", f"{'class':34} {'instances':>9} {'share':>7}"]
        for kind in CLASSES:
            share = f"{100.0 * counts[kind] / placed:.1f}%" if kind not in ("decap", "fill") else ""
            lines.append(f"{kind:34} {counts[kind]:>9} {share:>7}")
        lines += [f"{'total':34} {sum(counts.values()):>9}", f"{'without decap and fill':34} {placed:>9}", ""]
        if unknown:
            lines.append(f"other: {', '.join(unknown[:10])}" + (f" and {len(unknown) - 10} more" if len(unknown) > 10 else ""))
            failed.append(f"instances of no known class in {def_path}: {len(unknown)}")

        netlist = Path(build) / level / "final.v"
        count, heads, classes, origins = hold_chains(netlist, top, directions, partition_ports)
        lines += [f"{top}: hold buffers by what feeds each chain, {netlist}", f"{count} hold buffers on {heads} chains", "",
                  f"{'fed by':40} {'chains':>6} {'buffers':>7}"]
        for origin, row in sorted(origins.items(), key=lambda item: (-item[1]["buffers"], item[0])):
            lines.append(f"{origin:40} {row['chains']:>6} {row['buffers']:>7}")
        lines += ["", f"{top}: hold buffers by the loads at the end of each chain and what feeds it; a chain whose end fans out to several classes counts in each", "",
                  f"{'load at the end of the chain':56} {'fed by':34} {'chains':>6} {'loads':>6} {'buffers':>7}"]
        for (end, origin), row in sorted(classes.items(), key=lambda item: (-item[1]["buffers"], item[0])):
            lines.append(f"{end:56} {origin:34} {row['chains']:>6} {row['loads']:>6} {row['buffers']:>7}")
        lines.append("")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if out:
        Path(out).write_text(text)
    return failed


parser = argparse.ArgumentParser(description="cells by unit after synthesis and by class in the final layout of both levels")
parser.add_argument("--build", default="build")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and memories")
parser.add_argument("--out")
arguments = parser.parse_args()
try:
    failures = report(arguments.build, arguments.lef, arguments.out)
except ReportError as error:
    failures = [str(error)]
for failure in failures:
    print(f"cell_report: {failure}", file=sys.stderr)
sys.exit(1 if failures else 0)
