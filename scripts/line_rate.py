#!/usr/bin/env python3
"""Line rate of the testbench's workload over a set of cases, round trips and reorder buffer sizes.

Each case runs the workload (Top-level testbench, section Runs) in the simulator whose command is
in the environment variable SIM_RUN, with its own operation (+workload_op), first lines
(+workload_start) and seed, over a window of --window lines, and gives the worst host's cycles per
completed line, fitted by least squares over the window. A case keeps the rate when that figure is
8.000 to three decimals. A size other than the RTL's runs on a copy of the size package with ROB_ENTRIES
rewritten.

  sweep: every case at every round trip; writes a CSV table (--csv) and prints, for each size, the
         largest round trip at which every case keeps 8.0 and the worst interval at each trip.
  table: an RST table of one or more sweeps' CSV files (--csv), each case's fitted interval at each
         round trip, the range over the seeds for the random cases.
  check: the listed figures (--listed ENTRIES:HOLD:WORST, once for each size). Every case must keep
         8.0 at HOLD, some case must miss it at HOLD + 1, and the worst interval over the cases at
         8 x ENTRIES must round to WORST. Exit 0 when the requirement is met at 8 x ENTRIES
         for every size, 1 when the listed figures hold and the requirement is missed, 2 otherwise
         (a listed figure that the runs contradict, a run that fails for another reason, a missing
         figure).
"""
import argparse
import concurrent.futures
import csv
import os
import pathlib
import re
import shlex
import subprocess
import sys

BENCH = ["rre_tb_pkg", "rre_ref_model", "rre_runs", "rre_mem_model", "rre_host_agent", "rre_apb_agent", "rre_tb"]

# op, first lines, seed: the arrangements named in the Interface specification, section Latency and
# throughput, and random first lines and random mixes from the seeds given
FIXED = [
    ("read", "zero", 1), ("read", "split1", 1), ("read", "split2", 1), ("read", "host", 1),
    ("write", "zero", 1), ("write", "split1", 1), ("write", "split2", 1), ("write", "host", 1),
    ("mix", "zero", 1),
]


def cases(seeds):
    out = list(FIXED)
    for seed in seeds:
        out += [("read", "random", seed), ("write", "random", seed), ("mix", "random", seed)]
        if seed != 1:
            out.append(("mix", "zero", seed))
    return out


def case_name(case):
    op, start, seed = case
    return f"{op}-{start}-s{seed}"


def package(rtl, work, entries):
    """the size package at ENTRIES, or None when the RTL's is at that size"""
    text = (rtl / "rre_pkg.sv").read_text()
    match = re.search(r"localparam int ROB_ENTRIES = (\d+);", text)
    if not match:
        raise SystemExit(f"FAIL: no ROB_ENTRIES in {rtl / 'rre_pkg.sv'}")
    if int(match.group(1)) == entries:
        return None, entries
    path = work / f"rre_pkg_{entries}.sv"
    path.write_text(text.replace(match.group(0), f"localparam int ROB_ENTRIES = {entries};"))
    return path, int(match.group(1))


def sources(rtl, pkg):
    files = sorted(str(p) for p in (rtl / "models").glob("*.sv"))
    for line in (rtl / "files.f").read_text().split():
        path = rtl / pathlib.Path(line).relative_to("rtl") if line.startswith("rtl/") else pathlib.Path(line)
        if pkg is not None and path.name == "rre_pkg.sv":
            path = pkg
        files.append(str(path))
    return files + [f"tb/{name}.sv" for name in BENCH]


def run(sim, files, work, entries, trip, case, window, settle=1024):
    op, start, seed = case
    log = work / f"e{entries}_r{trip}_{case_name(case)}.log"
    command = sim + ["--top", "rre_tb", "--timescale", "1ns/1ps"] + files + [
        "+test=workload", f"+round_trip={trip}", f"+workload_op={op}", f"+workload_start={start}",
        f"+workload_window={window}", f"+workload_settle={settle}", f"+seed={seed}", "+period_ns=1.0"]
    try:
        result = subprocess.run(command, stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=1800)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    text = log.read_text(errors="replace")
    interval = re.findall(r"workload: worst fitted interval ([0-9.]+) cycles", text)
    window = re.findall(r"workload: worst interval ([0-9.]+) cycles", text)
    measured = re.findall(r"workload: round trip (\d+) cycles", text)
    firsts = re.findall(r"first lines ([0-9 ]+), window", text)
    verdict = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    errors = len(re.findall(r"^ERROR cycle", text, re.M))
    good = (status == 0 and verdict == ["PASS"] and errors == 0 and len(interval) == 1 and len(window) == 1
            and measured == [str(trip)])
    return {
        "entries": entries, "round_trip": trip, "case": case_name(case), "op": op, "start": start,
        "seed": seed, "first_lines": firsts[0] if firsts else "",
        "interval": float(interval[0]) if interval and good else None,
        "window_interval": float(window[0]) if window and good else None,
        "problem": "" if good else f"exit {status}, {verdict or 'no BENCH line'}, {errors} errors, see {log}",
    }


def run_all(args, jobs):
    """jobs: (entries, trip, case); returns the rows in the order given"""
    rtl = pathlib.Path(args.rtl)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sim = shlex.split(os.environ.get("SIM_RUN", ""))
    if not sim:
        raise SystemExit("FAIL: no simulator command in SIM_RUN")
    file_sets = {}
    for entries in sorted({job[0] for job in jobs}):
        pkg, _ = package(rtl, work, entries)
        file_sets[entries] = sources(rtl, pkg)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, sim, file_sets[e], work, e, t, c, args.window, args.settle) for e, t, c in jobs]
        return [f.result() for f in futures]


def keeps(row):
    """8.000 to three decimals: a drift of less than 20 cycles over a window of 40,000"""
    return row["interval"] is not None and round(row["interval"], 3) <= 8.0


def sweep(args):
    trips = {}
    for item in args.trips:
        entries, listed = item.split(":")
        trips[int(entries)] = [int(t) for t in listed.split(",")]
    all_cases = cases(args.seeds)
    jobs = [(e, t, c) for e in trips for t in trips[e] for c in all_cases]
    rows = run_all(args, jobs)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)
    failed = [r for r in rows if r["interval"] is None]
    for entries in trips:
        for trip in trips[entries]:
            mine = [r for r in rows if r["entries"] == entries and r["round_trip"] == trip and r["interval"] is not None]
            if not mine:
                continue
            worst = max(mine, key=lambda r: r["interval"])
            missed = sum(1 for r in mine if not keeps(r))
            print(f"ROB_ENTRIES {entries}, round trip {trip}: worst {worst['interval']:.4f} ({worst['case']}), "
                  f"{missed} of {len(mine)} cases above 8.000")
    for row in failed:
        print(f"FAIL: {row['case']} at {row['round_trip']} cycles, ROB_ENTRIES {row['entries']}: {row['problem']}")
    return 2 if failed else 0


def check(args):
    listed = []
    for item in args.listed:
        entries, hold, worst = item.split(":")
        listed.append((int(entries), int(hold), worst))
    all_cases = cases(args.seeds)
    jobs = []
    for entries, hold, _ in listed:
        for trip in (hold, hold + 1, 8 * entries):
            jobs += [(entries, trip, c) for c in all_cases]
    rows = run_all(args, jobs)
    broken = [r for r in rows if r["interval"] is None]
    for row in broken:
        print(f"FAIL: {row['case']} at {row['round_trip']} cycles, ROB_ENTRIES {row['entries']}: {row['problem']}")
    if broken:
        return 2
    contradicted = False
    missed = False
    for entries, hold, worst_listed in listed:
        def at(trip):
            return [r for r in rows if r["entries"] == entries and r["round_trip"] == trip]
        held = [r for r in at(hold) if not keeps(r)]
        beyond = [r for r in at(hold + 1) if not keeps(r)]
        full = at(8 * entries)
        worst = max(full, key=lambda r: r["interval"])
        print(f"ROB_ENTRIES {entries}: {len(all_cases)} cases; at {hold} cycles {len(held)} above 8.000; "
              f"at {hold + 1} cycles {len(beyond)} above 8.000; at {8 * entries} cycles the worst host takes "
              f"{worst['interval']:.4f} cycles a line ({worst['case']})")
        for row in held:
            print(f"FAIL: listed: every host keeps 8.0 up to {hold} cycles at ROB_ENTRIES {entries}, "
                  f"but {row['case']} gives {row['interval']:.4f}")
            contradicted = True
        if not beyond:
            print(f"FAIL: listed: {hold} cycles is the largest round trip that keeps 8.0 at ROB_ENTRIES {entries}, "
                  f"but every case keeps it at {hold + 1}")
            contradicted = True
        if f"{worst['interval']:.2f}" != worst_listed:
            print(f"FAIL: listed: {worst_listed} cycles a line at {8 * entries} cycles and ROB_ENTRIES {entries}, "
                  f"measured {worst['interval']:.2f} ({worst['case']})")
            contradicted = True
        if not keeps(worst):
            missed = True
    if contradicted:
        return 2
    return 1 if missed else 0


def table(args):
    """one table for each size over the rows of every CSV file given"""
    rows = []
    for path in args.csv:
        mine = list(csv.DictReader(open(path)))
        if any(not r["interval"] for r in mine):
            raise SystemExit(f"FAIL: {path} holds runs without a figure")
        rows += mine
    lines = [".. Generated by scripts/line_rate.py table from " + ", ".join(args.csv) + "; do not edit.", "",
             "Line rate by case and round trip", "================================", "",
             "Each cell is the worst host's fitted cycles per line, or for the random cases the least and",
             "the largest over the seeds run at that round trip, with their count; a dash marks a round trip",
             "at which the case was not run.", ""]
    for entries in sorted({int(r["entries"]) for r in rows}):
        mine = [r for r in rows if int(r["entries"]) == entries]
        trips = sorted({int(r["round_trip"]) for r in mine})
        groups = []
        for r in mine:
            key = (r["op"], r["start"])
            if key not in groups:
                groups.append(key)
        groups.sort(key=lambda k: (["read", "write", "mix"].index(k[0]),
                                   ["zero", "host", "split1", "split2", "random"].index(k[1])))
        lines += [f"ROB_ENTRIES = {entries}", "", ".. list-table::", "   :header-rows: 1", "", "   * - Case"]
        lines += [f"     - {t}" for t in trips]
        for op, start in groups:
            lines.append(f"   * - {op}, {start}")
            for t in trips:
                values = {}
                for r in mine:
                    if (r["op"], r["start"]) == (op, start) and int(r["round_trip"]) == t:
                        values[int(r["seed"])] = float(r["interval"])
                if not values:
                    lines.append("     - -")
                elif start != "random" and len(values) == 1:
                    lines.append(f"     - {max(values.values()):.3f}")
                else:
                    low, high = min(values.values()), max(values.values())
                    lines.append(f"     - {low:.3f} to {high:.3f} ({len(values)})")
        lines.append("")
    text = "\n".join(lines)
    if args.out:
        pathlib.Path(args.out).write_text(text)
    else:
        print(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["sweep", "check", "table"])
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--work")
    parser.add_argument("--out", help="table: the RST file to write")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--window", type=int, default=5000, help="measuring window in lines")
    parser.add_argument("--settle", type=int, default=1024,
                        help="lines of each host before the window, for the traffic to settle")
    parser.add_argument("--seeds", type=int, nargs="*", default=[1, 2, 3, 4],
                        help="seeds of the random cases")
    parser.add_argument("--trips", nargs="*", default=[], help="sweep: ENTRIES:T1,T2,...")
    parser.add_argument("--csv", nargs="*", default=[], help="sweep: table of every run; table: the tables read")
    parser.add_argument("--listed", nargs="*", default=[], help="check: ENTRIES:HOLD:WORST")
    args = parser.parse_args()
    if args.mode == "table":
        if not args.csv:
            parser.error("table needs --csv")
        return table(args)
    if not args.work:
        parser.error(f"{args.mode} needs --work")
    if args.mode == "sweep":
        if not args.trips or len(args.csv) != 1:
            parser.error("sweep needs --trips and one --csv")
        args.csv = args.csv[0]
        return sweep(args)
    if not args.listed:
        parser.error("check needs --listed")
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
