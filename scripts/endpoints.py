#!/usr/bin/env python3
"""Check that every fast-domain setup endpoint timed in func is timed at full rate in capture."""
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CLOCKS = ("rx_clk", "host_clk")

# in capture the register domain runs on scan_clk, so its crossings into the fast domains start there
CAPTURE_LAUNCH = {"reg_clk": "scan_clk"}

HEADER = ["clock", "period_ps", "endpoint", "kind", "launch", "capture", "edge_ps", "slack_ps", "startpoint"]
KINDS = {"check", "output", "gating", "max_delay", "other"}

# the check's own failing case: a few rx_clk registers of the completion unit relaxed in a copy of the
# capture constraints, three of them by a bound that no listed reason covers
BREAK = """
set relaxed {}
foreach pin [all_registers -clock rx_clk -data_pins] {
  if {[string match u_cpl.* [get_full_name $pin]] && [string match */D [get_full_name $pin]]} {
    lappend relaxed $pin
  }
  if {[llength $relaxed] == 9} {
    break
  }
}
set_false_path -setup -to [lrange $relaxed 0 2]
set_multicycle_path -setup 2 -to [lrange $relaxed 3 5]
set_max_delay 678 -from [get_clocks rx_clk] -to [lrange $relaxed 6 8]
"""


# every bounded path of the fast clocks, by its start, with the constraints' reason; the first match wins
EXCEPTIONS = [
    ("reset", lambda row: re.fullmatch(r"\w+_rst_n", row["startpoint"]),
     "the reset pins are asynchronous and reach only the first stage of a reset synchronizer"),
    ("scan input", lambda row: row["startpoint"].startswith("test_si["),
     "the chains shift on scan_clk alone, so their inputs are bounded to the tester's period"),
    ("trigger", lambda row: row["startpoint"].startswith("test_trig_"),
     "each trigger enters its controller through a synchronizer on the pll clock"),
    ("scan enable", lambda row: row["startpoint"] == "test_se",
     "test_se falls at least one scan_clk period before a trigger"),
    ("fifo crossing", lambda row: {row["launch"], row["clock"]} == set(CLOCKS),
     "the crossing and response fifos pass Gray pointers through synchronizers and hold each entry until "
     "its pointer has crossed"),
    ("register command", lambda row: row["launch"] in ("reg_clk", "scan_clk") and row["clock"] == "rx_clk",
     "a register command crosses by a request and acknowledge pair, its fields held from the request on "
     "and taken two rx_clk edges after it"),
]


def exception(row):
    for name, match, reason in EXCEPTIONS:
        if match(row):
            return name, reason
    return None, None


class TableError(Exception):
    pass


def run_layout(database, constraints, table, log, threads):
    environment = dict(os.environ)
    environment.update({
        "ENDPOINTS_DB": str(database),
        "ENDPOINTS_SDC": str(constraints),
        "ENDPOINTS_TABLE": str(table),
        "FLOW_DIR": str(table.parent),
        "THREADS": str(threads),
    })
    if table.exists():
        table.unlink()
    with open(log, "w") as stream:
        result = subprocess.run([str(ROOT / "tools" / "layout.sh"), "flow/endpoints.tcl"], cwd=ROOT,
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise TableError(f"layout tool ended with {result.returncode}, see {log}")


def read_table(path):
    if not path.is_file():
        raise TableError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise TableError(f"{path}: header missing or changed")
    if not lines[-1].startswith("# end "):
        raise TableError(f"{path}: end line missing, the table is cut")
    rows = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise TableError(f"{path}:{number}: {len(fields)} fields")
        row = dict(zip(HEADER, fields))
        try:
            for key in ("period_ps", "edge_ps", "slack_ps"):
                row[key] = float(row[key])
        except ValueError:
            raise TableError(f"{path}:{number}: a number cannot be read")
        if row["clock"] not in CLOCKS or row["kind"] not in KINDS:
            raise TableError(f"{path}:{number}: clock {row['clock']} or kind {row['kind']} unknown")
        key = (row["clock"], row["endpoint"], row["launch"])
        if key not in rows or row["slack_ps"] < rows[key]["slack_ps"]:
            rows[key] = row
    try:
        total = int(lines[-1].split()[2])
    except (IndexError, ValueError):
        raise TableError(f"{path}: end line cannot be read")
    if total != len(lines) - 2:
        raise TableError(f"{path}: end line counts {total} paths, the table holds {len(lines) - 2}")
    for clock in CLOCKS:
        if not any(key[0] == clock for key in rows):
            raise TableError(f"{path}: no endpoint of {clock}")
    return rows


def judge(func, capture):
    if func["kind"] == "other":
        return "unknown kind"
    if capture is None:
        return "missing"
    if capture["capture"] != func["capture"]:
        return "other clock"
    if capture["period_ps"] != func["period_ps"]:
        return "other period"
    if capture["kind"] != func["kind"]:
        return "relaxed" if capture["kind"] == "max_delay" else "other kind"
    if capture["edge_ps"] != func["edge_ps"]:
        return "multicycle" if capture["edge_ps"] > func["edge_ps"] else "other edge"
    if func["launch"] == func["clock"] and func["kind"] != "max_delay" and capture["edge_ps"] != capture["period_ps"]:
        return "not full rate"
    return "ok"


def write_view(prefix, line, tables, failures, bounded):
    failed = {key for key, _ in failures}
    rows = []
    for clock in CLOCKS:
        paths = {}
        for key, row in tables["func"].items():
            if key[0] == clock:
                paths.setdefault(key[1], []).append(row)
        full = 0
        bounded_only = 0
        for endpoint, found in paths.items():
            if any((clock, endpoint, row["launch"]) in failed for row in found):
                continue
            if all(row["kind"] == "max_delay" for row in found):
                bounded_only += 1
            else:
                full += 1
        rows.append((clock, len(paths), full, bounded_only, len(paths) - full - bounded_only))
    groups = {name: {"bounds": set(), "func": 0, "capture": 0, "reason": reason} for name, _, reason in EXCEPTIONS}
    for mode, row, name, reason in bounded:
        group = groups.setdefault(name or "none", {"bounds": set(), "func": 0, "capture": 0, "reason": reason or "-"})
        group["bounds"].add(f"{row['edge_ps']:.0f}")
        group[mode] += 1

    width = max(len(name) for name in groups) if groups else 4
    text = [line, "", "Fast-clock setup endpoints, timed in func and in capture", ""]
    text.append(f"{'clock':<9} {'func':>7} {'full rate in capture':>21} {'bounded only':>13} {'not alike':>10}")
    for clock, total, full, bounded_only, other in rows:
        text.append(f"{clock:<9} {total:>7} {full:>21} {bounded_only:>13} {other:>10}")
    text += ["", "Bounded paths (set_max_delay) to these endpoints, by start, in both modes", ""]
    text.append(f"{'exception':<{width}} {'bound (ps)':>10} {'func':>6} {'capture':>8}  reason")
    for name, group in groups.items():
        if not group["bounds"]:
            continue
        text.append(f"{name:<{width}} {'/'.join(sorted(group['bounds'], key=float)):>10} {group['func']:>6} "
                    f"{group['capture']:>8}  {group['reason']}")
    if failures:
        text += ["", "Paths not timed alike or bounded for no listed reason", ""]
        text += [f"{verdict}: {clock} {endpoint} from {launch}" for (clock, endpoint, launch), verdict in failures]
    prefix.parent.mkdir(parents=True, exist_ok=True)
    prefix.with_suffix(".txt").write_text("\n".join(text) + "\n")
    with open(prefix.with_suffix(".tsv"), "w") as stream:
        stream.write("mode\tclock\tendpoint\tlaunch\tstartpoint\tbound_ps\texception\treason\n")
        for mode, row, name, reason in bounded:
            stream.write("\t".join([mode, row["clock"], row["endpoint"], row["launch"], row["startpoint"],
                                    f"{row['edge_ps']:.1f}", name or "none", reason or "-"]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default="build/flow/3_place.odb", help="layout database")
    parser.add_argument("--out", default=str(pathlib.Path(os.environ.get("FLOW_DIR", "build/flow")).parent / "endpoints"),
                        help="folder of the tables and the verdict")
    parser.add_argument("--view", help="write the hand-off report to VIEW.txt and its exceptions to VIEW.tsv")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "2")))
    parser.add_argument("--break", dest="damage", action="store_true",
                        default=os.environ.get("ENDPOINTS_BREAK", "") not in ("", "0"),
                        help="relax a few rx_clk registers in a copy of the capture constraints")
    arguments = parser.parse_args()

    out = (ROOT / arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    database = (ROOT / arguments.db).resolve()
    stage = database.stem
    constraints = ROOT / "constraints"
    for path in (database, constraints / "func.sdc", constraints / "capture.sdc"):
        if not path.is_file():
            print(f"ENDPOINTS FAIL: {path} is missing")
            return 2

    if arguments.damage:
        stage += "_broken"
        broken = out / "broken_constraints"
        shutil.rmtree(broken, ignore_errors=True)
        shutil.copytree(constraints, broken)
        with open(broken / "capture.sdc", "a") as stream:
            stream.write(BREAK)
        capture_constraints = broken / "capture.sdc"
        print(f"capture constraints relaxed in {capture_constraints}")
    else:
        capture_constraints = constraints / "capture.sdc"

    tables = {}
    try:
        for mode, sdc in (("func", constraints / "func.sdc"), ("capture", capture_constraints)):
            table = out / f"{stage}_{mode}.paths"
            run_layout(database, sdc, table, out / f"{stage}_{mode}.log", arguments.threads)
            tables[mode] = read_table(table)
    except TableError as error:
        print(f"ENDPOINTS FAIL: {error}")
        return 2

    report = out / f"{stage}_endpoints.tsv"
    counts = {}
    failures = []
    with open(report, "w") as stream:
        stream.write("clock\tendpoint\tlaunch\tkind\tperiod_ps\tedge_func_ps\tedge_capture_ps\tslack_func_ps\t"
                     "slack_capture_ps\tverdict\n")
        for key in sorted(tables["func"]):
            func = tables["func"][key]
            clock, endpoint, launch = key
            capture = tables["capture"].get((clock, endpoint, CAPTURE_LAUNCH.get(launch, launch)))
            verdict = judge(func, capture)
            counts[verdict] = counts.get(verdict, 0) + 1
            if verdict != "ok":
                failures.append((key, verdict))
            stream.write("\t".join([
                clock, endpoint, launch, func["kind"], f"{func['period_ps']:.1f}", f"{func['edge_ps']:.1f}",
                "-" if capture is None else f"{capture['edge_ps']:.1f}",
                f"{func['slack_ps']:.1f}",
                "-" if capture is None else f"{capture['slack_ps']:.1f}",
                verdict]) + "\n")

    # bounded paths of both modes, each with its reason
    bounded = []
    for mode in ("func", "capture"):
        for key in sorted(tables[mode]):
            row = tables[mode][key]
            if row["kind"] != "max_delay":
                continue
            name, reason = exception(row)
            bounded.append((mode, row, name, reason))
            if name is None:
                failures.append(((row["clock"], row["endpoint"], row["launch"]), f"no reason in {mode}"))
                counts["no reason"] = counts.get("no reason", 0) + 1

    endpoints = {clock: len({key[1] for key in tables["func"] if key[0] == clock}) for clock in CLOCKS}
    crossing = sum(1 for key in tables["func"] if key[2] != key[0])
    scope = (f"{endpoints['rx_clk']} rx_clk and {endpoints['host_clk']} host_clk endpoints, "
             f"{len(tables['func']) - crossing} paths within a clock and {crossing} from other clocks")
    for (clock, endpoint, launch), verdict in failures[:20]:
        print(f"{verdict}: {clock} {endpoint} from {launch}")
    if failures:
        summary = ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items()) if verdict != "ok")
        line = (f"ENDPOINTS FAIL {stage}: {len(failures)} paths not timed alike in capture or bounded for no listed "
                f"reason ({summary}); {scope}")
    else:
        line = (f"ENDPOINTS PASS {stage}: every func path timed alike in capture, those within a clock at full rate; "
                f"{scope}")
    (out / f"{stage}_verdict.txt").write_text(line + "\n")
    if arguments.view:
        write_view(ROOT / arguments.view, line, tables, failures, bounded)
    print(line)
    print(f"table in {report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
