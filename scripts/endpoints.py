#!/usr/bin/env python3
"""Check that every fast-domain setup endpoint timed in func is timed at full rate in capture."""
import argparse
import os
import pathlib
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
# capture constraints
BREAK = """
set relaxed {}
foreach pin [all_registers -clock rx_clk -data_pins] {
  if {[string match u_cpl.* [get_full_name $pin]] && [string match */D [get_full_name $pin]]} {
    lappend relaxed $pin
  }
  if {[llength $relaxed] == 6} {
    break
  }
}
set_false_path -setup -to [lrange $relaxed 0 2]
set_multicycle_path -setup 2 -to [lrange $relaxed 3 5]
"""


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default="build/flow/3_place.odb", help="layout database")
    parser.add_argument("--out", default="build/endpoints", help="folder of the tables and the verdict")
    parser.add_argument("--threads", type=int, default=2)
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

    endpoints = {clock: len({key[1] for key in tables["func"] if key[0] == clock}) for clock in CLOCKS}
    crossing = sum(1 for key in tables["func"] if key[2] != key[0])
    scope = (f"{endpoints['rx_clk']} rx_clk and {endpoints['host_clk']} host_clk endpoints, "
             f"{len(tables['func']) - crossing} paths within a clock and {crossing} from other clocks")
    for (clock, endpoint, launch), verdict in failures[:20]:
        print(f"{verdict}: {clock} {endpoint} from {launch}")
    if failures:
        summary = ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items()) if verdict != "ok")
        line = f"ENDPOINTS FAIL {stage}: {len(failures)} func paths not timed alike in capture ({summary}); {scope}"
    else:
        line = (f"ENDPOINTS PASS {stage}: every func path timed alike in capture, those within a clock at full rate; "
                f"{scope}")
    (out / f"{stage}_verdict.txt").write_text(line + "\n")
    print(line)
    print(f"table in {report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
