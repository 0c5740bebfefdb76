#!/usr/bin/env python3
"""Line rate of the testbench's workload over a set of cases, round trips and reorder buffer sizes.

Each case runs the workload (Top-level testbench, section Runs) in the simulator whose command is
in the environment variable SIM_RUN, with its own operation (+workload_op), first lines
(+workload_start, +workload_lanes), start delays (+workload_stagger) and seed, over a window of
--window lines from each host's --settle-th, and gives the worst host's cycles per completed line,
fitted by least squares over the window. A case keeps the rate when that figure is 8.000 to three
decimals. A size other than the RTL's runs on a copy of the size package with ROB_ENTRIES
rewritten.

  sweep: every case at every round trip; writes a CSV table (--csv) and prints, for each size and
         round trip, the worst case and the number of cases above 8.000.
  table: an RST table of one or more sweeps' CSV files (--csv), each case's fitted interval at each
         round trip, the range over the seeds for the random cases.
  check: the listed figures (--listed ENTRIES:HOLD:WORST:BOUND, once for each size). Every case
         must keep 8.0 at HOLD, some case must miss it at HOLD + 1, the worst interval over the
         cases at 8 x ENTRIES must round to WORST, the bound computed from the inequalities below
         must round to BOUND, and at 8 x ENTRIES every request of every case must meet the
         inequalities (from the run's trace, +workload_trace) and every case must stay within the
         bound at its longest round trip. Exit 0 when the requirement is met at 8 x ENTRIES for
         every size, 1 when the listed figures hold and the requirement is missed, 2 otherwise (a
         listed figure that the runs contradict, a run that fails for another reason, a missing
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

# op, first lines, seed, stagger: the arrangements named in the Interface specification, section
# Latency and throughput, random first lines and random mixes from the seeds given, and starts
# spread over up to STAGGER cycles
FIXED = [
    ("read", "zero", 1, 0), ("read", "split1", 1, 0), ("read", "split2", 1, 0), ("read", "host", 1, 0),
    ("write", "zero", 1, 0), ("write", "split1", 1, 0), ("write", "split2", 1, 0), ("write", "host", 1, 0),
    ("mix", "zero", 1, 0),
]
STAGGER = 200
# the later window of a case that misses the rate (confirm)
CONFIRM_SETTLE = 4096
CONFIRM_WINDOW = 10000


def cases(seeds, lanes=(), staggered=()):
    """the fixed cases, three random ones for each seed, writes from each lane set given (eight
    digits, host h's first lane), and reads, writes and mixes from random first lines with starts
    spread over STAGGER cycles for each seed in staggered"""
    out = list(FIXED)
    for seed in seeds:
        out += [("read", "random", seed, 0), ("write", "random", seed, 0), ("mix", "random", seed, 0)]
        if seed != 1:
            out.append(("mix", "zero", seed, 0))
    for item in lanes:
        if not re.fullmatch(r"[0-3]{8}", item):
            raise SystemExit(f"FAIL: lane set {item} is not eight digits 0 to 3")
        out.append(("write", "lanes:" + item, 1, 0))
    for seed in staggered:
        out += [("read", "random", seed, STAGGER), ("write", "random", seed, STAGGER), ("mix", "random", seed, STAGGER)]
    return out


def all_cases_of(args):
    return cases(args.seeds, args.lanes, args.staggered)


def case_name(case):
    op, start, seed, stagger = case
    name = f"{op}-{start.replace(':', '')}-s{seed}"
    return name + (f"-t{stagger}" if stagger else "")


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


def run(sim, files, work, entries, trip, case, window, settle, trace=False):
    op, start, seed, stagger = case
    log = work / f"e{entries}_r{trip}_{case_name(case)}.log"
    options = [f"+workload_op={op}"]
    if start.startswith("lanes:"):
        options += ["+workload_start=lanes", f"+workload_lanes={start[6:]}"]
    else:
        options.append(f"+workload_start={start}")
    if stagger:
        options.append(f"+workload_stagger={stagger}")
    if trace:
        options.append("+workload_trace")
    command = sim + ["--top", "rre_tb", "--timescale", "1ns/1ps"] + files + [
        "+test=workload", f"+round_trip={trip}"] + options + [
        f"+workload_window={window}", f"+workload_settle={settle}", f"+seed={seed}", "+period_ns=1.0"]
    try:
        result = subprocess.run(command, stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=1800)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    text = log.read_text(errors="replace")
    # the trace lines go to the check and out of the log
    traced = [line[6:] for line in text.splitlines() if line.startswith("TRACE ")]
    if trace:
        log.write_text("".join(line + "\n" for line in text.splitlines() if not line.startswith("TRACE "))
                       + f"({len(traced)} TRACE lines taken out by scripts/line_rate.py)\n")
    interval = re.findall(r"workload: worst fitted interval ([0-9.]+) cycles", text)
    window = re.findall(r"workload: worst interval ([0-9.]+) cycles", text)
    measured = re.findall(r"workload: round trip (\d+) cycles", text)
    longest = re.findall(r"workload: longest round trip in the window (\d+) cycles", text)
    firsts = re.findall(r"first lines ([0-9 ]+), window", text)
    late = re.findall(r"workload: hosts start ([0-9 ]+) cycles late", text)
    verdict = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    errors = len(re.findall(r"^ERROR cycle", text, re.M))
    good = (status == 0 and verdict == ["PASS"] and errors == 0 and len(interval) == 1 and len(window) == 1
            and measured == [str(trip)] and len(longest) == 1 and (len(late) == 1) == bool(stagger)
            and (not trace or len(traced) > 0))
    row = {
        "entries": entries, "round_trip": trip, "case": case_name(case), "op": op, "start": start,
        "seed": seed, "stagger": stagger, "first_lines": firsts[0] if firsts else "",
        "start_delays": late[0] if late else "",
        "interval": float(interval[0]) if interval and good else None,
        "window_interval": float(window[0]) if window and good else None,
        "longest_round_trip": int(longest[0]) if longest and good else None,
        "problem": "" if good else f"exit {status}, {verdict or 'no BENCH line'}, {errors} errors, see {log}",
    }
    if trace and good:
        row["premises"] = premises(traced, entries, str(log))
    return row


def run_all(args, jobs):
    """jobs: (entries, trip, case, trace); returns the rows in the order given"""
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
        futures = [pool.submit(run, sim, file_sets[e], work, e, t, c, args.window, args.settle, trace)
                   for e, t, c, trace in jobs]
        return [f.result() for f in futures]


# The bound on a host's cycles per line (Implementation plan, section Throughput), from four
# inequalities over each host's requests k, taken at the ports: t, the cycle of the request's last
# beat at the host port; s, of its last beat at the channel port, in which the memory partner takes
# it; f, of its first completion beat at the channel port; u, of its last completion beat at the
# host port. Request k - 4 is the host's previous request on the same channel, k - E the previous
# one in the same reorder entry. Every figure below is in cycles, for a write and for a read.
#   intake      t[k] <= max(t[k-1] + INTAKE_GAP, u[k-E] + INTAKE_FREE, s[k-35] .. s[k-32], s[k-64]),
#               the last terms for the header buffer's 32 entries and a lane's 16 header credits
#   request     s[k] <= max over m of ready[k-4m] + FIRST_WAIT + m * STEP_WAIT, where
#               ready[k] = max(t[k] + REQ_PATH, u[k-E] + FREE_PATH) and m runs from 0 back
#               through the requests k - 4m that were ready before request k - 4m - 4 left
#               (ready[k-4m] <= s[k-4m-4])
#   round trip  f[k] <= s[k] + RT, RT the longest round trip
#   completion  u[k] <= max(f[k] + CPL_PATH, u[k-1] + RELEASE_GAP)
LANES = 4
HDR_ENTRIES = 32
LANE_HDR_CREDITS = 16
INTAKE_GAP = {1: 5, 0: 1}
INTAKE_FREE = {1: 1, 0: -3}
REQ_PATH = {1: 12, 0: 9}
FREE_PATH = {1: 13, 0: 6}
FIRST_WAIT = 61
STEP_WAIT = 40
CPL_PATH = {1: 7, 0: 10}
RELEASE_GAP = {1: 2, 0: 5}


def bound(entries, trip):
    """the largest cycle mean of the inequalities: a reorder entry's turn, from its previous line's
    last completion beat through the next line's wait, round trip and completion, over E lines, or
    a host's requests queued on one channel, one grant in STEP_WAIT cycles for four lines"""
    turn = max(FREE_PATH[w] + FIRST_WAIT + CPL_PATH[w] for w in (0, 1)) + trip
    return max(turn / entries, STEP_WAIT / 4)


def premises(traced, entries, path):
    """the least margin of each inequality over every request of a run's trace lines (negative when
    one fails), and the longest round trip in them; path names the run in messages"""
    lines = {}
    for text in traced:
        fields = text.split()
        if len(fields) != 8:
            raise SystemExit(f"FAIL: {path}: unparsed trace line {text!r}")
        host, seq, write, _, t, first, f, u = (int(x) for x in fields)
        lines.setdefault(host, {})[seq] = (write, t, first + (3 if write else 0), f, u)
    if len(lines) != 8:
        raise SystemExit(f"FAIL: {path}: requests of {len(lines)} hosts, not 8")
    margin = {"intake": None, "request": None, "completion": None}
    longest = 0

    def note(name, value):
        if margin[name] is None or value < margin[name]:
            margin[name] = value

    for host, mine in lines.items():
        ready = {}
        for k in sorted(mine):
            w, t, s, f, u = mine[k]
            if k - 1 not in mine and k != 0:
                raise SystemExit(f"FAIL: {path}: host {host} has request {k} without request {k - 1}")
            longest = max(longest, f - s)
            ready[k] = t + REQ_PATH[w]
            if k >= entries:
                ready[k] = max(ready[k], mine[k - entries][4] + FREE_PATH[w])
            if k >= 1:
                limit = mine[k - 1][1] + INTAKE_GAP[w]
                if k >= entries:
                    limit = max(limit, mine[k - entries][4] + INTAKE_FREE[w])
                # A header entry, or a lane's header credit, returns at its request's grant. A
                # lane's requests are granted in order, so once requests k - 35 to k - 32 (one on
                # each lane) have left, every request up to k - 32 has, and at most 31 hold
                # entries; request k - 64 is the 16th before it on its own lane.
                if k >= HDR_ENTRIES + 3:
                    limit = max(limit, max(mine[k - HDR_ENTRIES - j][2] for j in range(LANES)))
                if k >= LANES * LANE_HDR_CREDITS:
                    limit = max(limit, mine[k - LANES * LANE_HDR_CREDITS][2])
                note("intake", limit - t)
            # back through the requests that were ready before the previous one on the channel left
            m = 0
            limit = ready[k] + FIRST_WAIT
            while k - 4 * m >= 4 and ready[k - 4 * m] <= mine[k - 4 * m - 4][2]:
                m += 1
                limit = max(limit, ready[k - 4 * m] + FIRST_WAIT + m * STEP_WAIT)
            note("request", limit - s)
            limit = f + CPL_PATH[w]
            if k >= 1:
                limit = max(limit, mine[k - 1][4] + RELEASE_GAP[w])
            note("completion", limit - u)
    return {"margins": margin, "longest": longest}


def keeps(row):
    """8.000 to three decimals: a drift of less than 20 cycles over a window of 40,000; for a case
    measured again on later traffic (confirm), the later figure"""
    value = row.get("settled_interval", "")
    if value == "":
        value = row["interval"]
    return value is not None and round(value, 3) <= 8.0


def confirm(args, rows):
    """Measures every case that misses 8.000 again over CONFIRM_WINDOW lines from each host's
    CONFIRM_SETTLE-th, so that a slow start-up transient does not count as a miss. Near the largest
    round trip that keeps the rate, some starts leave a host a few cycles behind well past its
    2,048th line, and it then keeps 8 cycles a line."""
    missed = [r for r in rows if r["interval"] is not None and round(r["interval"], 3) > 8.0]
    if not missed:
        return 0
    again = argparse.Namespace(**vars(args))
    again.window, again.settle = CONFIRM_WINDOW, CONFIRM_SETTLE
    cases = {case_name(c): c for c in all_cases_of(args)}
    later = run_all(again, [(r["entries"], r["round_trip"], cases[r["case"]], False) for r in missed])
    broken = 0
    for row, late in zip(missed, later):
        row["settled_interval"] = late["interval"]
        if late["interval"] is None:
            print(f"FAIL: {row['case']} at {row['round_trip']} cycles, ROB_ENTRIES {row['entries']}, later window: "
                  f"{late['problem']}")
            broken += 1
    return broken


def sweep(args):
    trips = {}
    for item in args.trips:
        entries, listed = item.split(":")
        trips[int(entries)] = [int(t) for t in listed.split(",")]
    all_cases = all_cases_of(args)
    jobs = [(e, t, c, False) for e in trips for t in trips[e] for c in all_cases]
    rows = run_all(args, jobs)
    failed_late = confirm(args, [r for r in rows if r["round_trip"] < 8 * r["entries"]])
    for row in rows:
        row.setdefault("settled_interval", "")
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
            for r in mine:
                if isinstance(r["settled_interval"], float):
                    print(f"  {r['case']} at {trip}: {r['interval']:.4f}, later window {r['settled_interval']:.4f}")
            print(f"ROB_ENTRIES {entries}, round trip {trip}: worst {worst['interval']:.4f} ({worst['case']}), "
                  f"{missed} of {len(mine)} cases above 8.000")
    for row in failed:
        print(f"FAIL: {row['case']} at {row['round_trip']} cycles, ROB_ENTRIES {row['entries']}: {row['problem']}")
    return 2 if failed or failed_late else 0


def check(args):
    listed = []
    for item in args.listed:
        entries, hold, worst, limit = item.split(":")
        listed.append((int(entries), int(hold), worst, limit))
    all_cases = all_cases_of(args)
    jobs = []
    for entries, hold, _, _ in listed:
        for trip in (hold, hold + 1):
            jobs += [(entries, trip, c, False) for c in all_cases]
        jobs += [(entries, 8 * entries, c, True) for c in all_cases]
    rows = run_all(args, jobs)
    broken = [r for r in rows if r["interval"] is None]
    for row in broken:
        print(f"FAIL: {row['case']} at {row['round_trip']} cycles, ROB_ENTRIES {row['entries']}: {row['problem']}")
    if broken:
        return 2
    if confirm(args, [r for r in rows if r["round_trip"] != 8 * r["entries"]]):
        return 2
    for row in rows:
        if "settled_interval" in row:
            print(f"{row['case']} at {row['round_trip']} cycles, ROB_ENTRIES {row['entries']}: {row['interval']:.4f} "
                  f"from the {args.settle}th line, {row['settled_interval']:.4f} over {CONFIRM_WINDOW} lines from the "
                  f"{CONFIRM_SETTLE}th")
    contradicted = False
    missed = False
    for entries, hold, worst_listed, bound_listed in listed:
        def at(trip):
            return [r for r in rows if r["entries"] == entries and r["round_trip"] == trip]
        held = [r for r in at(hold) if not keeps(r)]
        beyond = [r for r in at(hold + 1) if not keeps(r)]
        full = at(8 * entries)
        worst = max(full, key=lambda r: r["interval"])
        limit = bound(entries, 8 * entries)
        print(f"ROB_ENTRIES {entries}: {len(all_cases)} cases; at {hold} cycles {len(held)} above 8.000; "
              f"at {hold + 1} cycles {len(beyond)} above 8.000; at {8 * entries} cycles the worst host takes "
              f"{worst['interval']:.4f} cycles a line ({worst['case']}), against the bound of {limit:.2f}")
        for row in held:
            print(f"FAIL: listed: every host keeps 8.0 up to {hold} cycles at ROB_ENTRIES {entries}, "
                  f"but {row['case']} gives {row['settled_interval']:.4f} on the later window")
            contradicted = True
        if not beyond:
            print(f"FAIL: listed: {hold} cycles is the largest round trip that keeps 8.0 at ROB_ENTRIES {entries}, "
                  f"but every case keeps it at {hold + 1}")
            contradicted = True
        if f"{worst['interval']:.2f}" != worst_listed:
            print(f"FAIL: listed: the worst case run takes {worst_listed} cycles a line at {8 * entries} cycles and "
                  f"ROB_ENTRIES {entries}, measured {worst['interval']:.2f} ({worst['case']})")
            contradicted = True
        if f"{limit:.2f}" != bound_listed:
            print(f"FAIL: listed: the bound is {bound_listed} cycles a line at {8 * entries} cycles and "
                  f"ROB_ENTRIES {entries}, the inequalities give {limit:.2f}")
            contradicted = True
        for row in full:
            found = row["premises"]
            for name, margin in found["margins"].items():
                if margin is None or margin < 0:
                    print(f"FAIL: the {name} inequality of the bound fails by {-margin if margin is not None else '?'} "
                          f"cycles in {row['case']} at ROB_ENTRIES {entries}")
                    contradicted = True
            mine = bound(entries, max(found["longest"], 8 * entries))
            if row["interval"] > mine:
                print(f"FAIL: {row['case']} at ROB_ENTRIES {entries} takes {row['interval']:.4f} cycles a line, "
                      f"above the bound of {mine:.2f} at its longest round trip of {found['longest']} cycles")
                contradicted = True
        margins = {name: min(r["premises"]["margins"][name] for r in full) for name in full[0]["premises"]["margins"]}
        print(f"ROB_ENTRIES {entries}: least margins of the bound's inequalities over every request at "
              f"{8 * entries} cycles: " + ", ".join(f"{name} {value}" for name, value in margins.items()))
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
             "at which the case was not run. Where a case was measured again on a later window after a",
             "miss (settled_interval), the later figure is given. A case run in more than one file takes",
             "the figure of the last file named.", ""]
    for entries in sorted({int(r["entries"]) for r in rows}):
        mine = [r for r in rows if int(r["entries"]) == entries]
        trips = sorted({int(r["round_trip"]) for r in mine})
        groups = []
        for r in mine:
            key = (r["op"], r["start"], int(r.get("stagger") or 0))
            if key not in groups:
                groups.append(key)
        kinds = ["zero", "host", "split1", "split2", "random"]
        groups.sort(key=lambda k: (["read", "write", "mix"].index(k[0]), k[2],
                                   kinds.index(k[1]) if k[1] in kinds else len(kinds), k[1]))
        lines += [f"ROB_ENTRIES = {entries}", "", ".. list-table::", "   :header-rows: 1", "", "   * - Case"]
        lines += [f"     - {t}" for t in trips]
        for op, start, stagger in groups:
            label = f"{op}, {start.replace('lanes:', 'lanes ')}" + (f", starts up to {stagger} cycles late" if stagger else "")
            lines.append(f"   * - {label}")
            for t in trips:
                values = {}
                for r in mine:
                    if (r["op"], r["start"], int(r.get("stagger") or 0)) == (op, start, stagger) and int(r["round_trip"]) == t:
                        values[int(r["seed"])] = float(r.get("settled_interval") or r["interval"])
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
    parser.add_argument("--settle", type=int, default=2048,
                        help="lines of each host before the window, for the traffic to settle")
    parser.add_argument("--seeds", type=int, nargs="*", default=[1, 2, 3, 4],
                        help="seeds of the random cases")
    parser.add_argument("--lanes", nargs="*", default=[], help="lane sets of further write cases, DDDDDDDD")
    parser.add_argument("--staggered", type=int, nargs="*", default=[],
                        help="seeds of the random cases with starts spread over STAGGER cycles")
    parser.add_argument("--trips", nargs="*", default=[], help="sweep: ENTRIES:T1,T2,...")
    parser.add_argument("--csv", nargs="*", default=[], help="sweep: table of every run; table: the tables read")
    parser.add_argument("--listed", nargs="*", default=[], help="check: ENTRIES:HOLD:WORST:BOUND")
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
    # a stop with a message (a missing package line, an unparsed trace line) is a failed run, exit 2
    try:
        STATUS = main()
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            STATUS = 2
        else:
            STATUS = stop.code
    sys.exit(STATUS)
