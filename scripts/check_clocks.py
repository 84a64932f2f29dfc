#!/usr/bin/env python3
"""Hold the clock trees of rpe to their skew, insertion delay and slew targets."""
import argparse
import pathlib
import statistics
import sys
import textwrap

# clock targets of the requirements: skew at most 60 ps per domain in every mode, and at most 380 ps
# from the block's clock pin to the flops, controller included
SKEW_LIMIT_PS = 60.0
INSERTION_LIMIT_PS = 380.0

DOMAINS = ("rx", "host", "reg")
SECTIONS = ("session", "limits", "sinks", "loads", "slews", "end")

# the clock that each domain runs on in each mode
DOMAIN_CLOCKS = {
    "func": {"rx": "rx_clk", "host": "host_clk", "reg": "reg_clk"},
    "shift": {"rx": "scan_clk", "host": "scan_clk", "reg": "scan_clk"},
    "capture": {"rx": "rx_clk", "host": "host_clk", "reg": "scan_clk"},
}

CORNER_NAMES = {"SS": "slow", "TT": "typical", "FF": "fast"}

# the controllers' own flops are clocked ahead of their output gate, outside the domain trees, and the
# spare flops have their clock pins tied low until a metal change uses them
CONTROLLERS = ("u_occ_rx.", "u_occ_host.")
SPARES = ("spare_",)

SKEW_DEFINITION = (
    "Insertion delay is the clock latency from the clock port to the clock pin of each flop, through "
    "the clock controller or the register clock mux, with the 5% derates of the constraints (late "
    "arrivals for the maximum). Skew is global: the latest minus the earliest latency over all flops "
    "of the domain, whether or not a path joins them, which is stricter than the launch and capture "
    "skew of timing reports. It is taken over the late arrivals and over the early arrivals apart, and "
    "the larger counts, so the derate between early and late, which the setup and hold checks carry, "
    "is not counted as skew (clocks.tsv gives the latest late less the earliest early arrival as "
    "spread_late_early_ps, for reference). Memory clock pins are listed apart and are not in the skew.")


class ReportError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError("%s: '%s' is not a number" % (where, text))


def read_session(path):
    """Read one session's report, which must hold every section once, in order, with whole rows."""
    if not path.is_file():
        raise ReportError("%s is missing" % path)
    sections = {}
    order = []
    current = None
    for index, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("[") and line.endswith("]"):
            current = line[1:-1]
            if current in sections:
                raise ReportError("%s:%d: section %s appears twice" % (path, index, current))
            sections[current] = []
            order.append(current)
            continue
        if current is None:
            raise ReportError("%s:%d: text before the first section" % (path, index))
        sections[current].append((index, line.split("\t")))
    if tuple(order) != SECTIONS:
        raise ReportError("%s: sections %s, expected %s" % (path, " ".join(order), " ".join(SECTIONS)))

    def table(name, columns):
        rows = sections[name]
        if not rows or rows[0][1] != columns:
            raise ReportError("%s: section %s lacks its heading %s" % (path, name, " ".join(columns)))
        for index, fields in rows[1:]:
            if len(fields) != len(columns):
                raise ReportError("%s:%d: %d fields in section %s, expected %d"
                                  % (path, index, len(fields), name, len(columns)))
        return [(index, dict(zip(columns, fields))) for index, fields in rows[1:]]

    session = {}
    for index, fields in sections["session"]:
        if len(fields) != 2:
            raise ReportError("%s:%d: session line without a key and a value" % (path, index))
        session[fields[0]] = fields[1]
    for key in ("database", "mode", "corner", "parasitics", "damage"):
        if key not in session:
            raise ReportError("%s: session lacks %s" % (path, key))

    limits = {}
    for index, row in table("limits", ["clock", "max_transition_ps"]):
        value = row["max_transition_ps"]
        limits[row["clock"]] = None if value == "none" else number(value, "%s:%d" % (path, index))
    if not limits:
        raise ReportError("%s: no clocks in section limits" % path)

    sinks = []
    for index, row in table("sinks", ["domain", "kind", "pin", "cell", "clock", "edge", "early_ps", "late_ps"]):
        where = "%s:%d" % (path, index)
        if row["kind"] not in ("flop", "memory") or row["domain"] not in DOMAINS + ("none",):
            raise ReportError("%s: unknown domain or kind" % where)
        for key in ("early_ps", "late_ps"):
            row[key] = None if row[key] == "-" else number(row[key], where)
        sinks.append(row)
    if not sinks:
        raise ReportError("%s: no sinks" % path)

    loads = [row for _, row in table("loads", ["domain", "pin", "cell"])]

    slews = []
    for index, row in table("slews", ["pin", "cell", "clocks", "slew_ps", "limit_ps"]):
        where = "%s:%d" % (path, index)
        row["slew_ps"] = None if row["slew_ps"] == "-" else number(row["slew_ps"], where)
        row["limit_ps"] = None if row["limit_ps"] == "none" else number(row["limit_ps"], where)
        slews.append(row)
    if not slews:
        raise ReportError("%s: no clock pins in section slews" % path)
    if sections["end"]:
        raise ReportError("%s: text after the end" % path)
    return session, limits, sinks, loads, slews


def domain_figures(sinks, domain, clock, failures, label):
    flops = [row for row in sinks if row["domain"] == domain and row["kind"] == "flop"]
    memories = [row for row in sinks if row["domain"] == domain and row["kind"] == "memory"]
    if not flops:
        failures.append("%s %s: no flops below the clock root" % (label, domain))
        return None
    for row in flops + memories:
        if row["clock"] != clock or row["early_ps"] is None or row["late_ps"] is None:
            failures.append("%s %s: %s has clock %s and latency %s/%s, expected %s"
                            % (label, domain, row["pin"], row["clock"], row["early_ps"], row["late_ps"], clock))
            return None
    late = sorted(flops, key=lambda row: row["late_ps"])
    early = sorted(flops, key=lambda row: row["early_ps"])
    skew_late = late[-1]["late_ps"] - late[0]["late_ps"]
    skew_early = early[-1]["early_ps"] - early[0]["early_ps"]
    pair = (late[0], late[-1]) if skew_late >= skew_early else (early[0], early[-1])
    figures = {
        "flops": len(flops),
        "insertion_min_ps": late[0]["late_ps"],
        "insertion_mean_ps": statistics.fmean(row["late_ps"] for row in flops),
        "insertion_max_ps": late[-1]["late_ps"],
        "early_min_ps": early[0]["early_ps"],
        "skew_late_ps": skew_late,
        "skew_early_ps": skew_early,
        "skew_ps": max(skew_late, skew_early),
        "spread_late_early_ps": late[-1]["late_ps"] - early[0]["early_ps"],
        "earliest_flop": pair[0]["pin"],
        "latest_flop": pair[1]["pin"],
        "memories": len(memories),
        "memory_min_ps": min((row["early_ps"] for row in memories), default=None),
        "memory_max_ps": max((row["late_ps"] for row in memories), default=None),
    }
    problems = []
    if figures["skew_ps"] > SKEW_LIMIT_PS:
        problems.append("skew %.1f ps over %.0f" % (figures["skew_ps"], SKEW_LIMIT_PS))
    if figures["insertion_max_ps"] > INSERTION_LIMIT_PS:
        problems.append("insertion %.1f ps over %.0f" % (figures["insertion_max_ps"], INSERTION_LIMIT_PS))
    figures["result"] = "FAIL" if problems else "pass"
    for problem in problems:
        failures.append("%s %s: %s" % (label, domain, problem))
    return figures


def slew_figures(limits, slews, failures, label, worst_count):
    missing = sorted(clock for clock, limit in limits.items() if limit is None)
    if missing:
        failures.append("%s: the constraints give no clock-path max transition for %s"
                        % (label, ", ".join(missing)))
    unmeasured = [row["pin"] for row in slews if row["slew_ps"] is None]
    if unmeasured:
        failures.append("%s: no slew at %d clock pins, such as %s" % (label, len(unmeasured), unmeasured[0]))
    measured = [row for row in slews if row["slew_ps"] is not None]
    over = [row for row in measured if row["limit_ps"] is not None and row["slew_ps"] > row["limit_ps"]]
    unlimited = [row for row in measured if row["limit_ps"] is None]
    if unlimited:
        failures.append("%s: %d clock pins without a slew limit, such as %s"
                        % (label, len(unlimited), unlimited[0]["pin"]))
    if over:
        worst_over = max(over, key=lambda row: row["slew_ps"])
        failures.append("%s: %d clock pins over the slew limit, worst %s at %.1f ps against %g"
                        % (label, len(over), worst_over["pin"], worst_over["slew_ps"], worst_over["limit_ps"]))
    worst = sorted(measured, key=lambda row: row["slew_ps"], reverse=True)[:worst_count]
    limit_values = sorted({row["limit_ps"] for row in measured if row["limit_ps"] is not None})
    return {
        "pins": len(slews),
        "limit_ps": "/".join("%g" % value for value in limit_values) or "none",
        "worst_slew_ps": worst[0]["slew_ps"] if worst else None,
        "over_limit": len(over),
        "worst": worst,
        "result": "FAIL" if over or unlimited or missing or unmeasured else "pass",
    }


def text_value(value, digits=1):
    if value is None:
        return "-"
    if isinstance(value, float):
        return "%.*f" % (digits, value)
    return str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", type=pathlib.Path, help="folder of the session reports, MODE_CORNER.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--worst", type=int, default=5, help="worst slew pins listed per mode and corner")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"),
                        help="list of open items; a row clock_slew lets slew misses stand as pending")
    parser.add_argument("--expect-failure", metavar="TEXT", nargs="+",
                        help="pass only if failures name every TEXT, for reports of a damaged session")
    args = parser.parse_args()

    if not args.reports.is_dir():
        print("no folder %s" % args.reports)
        return 1

    failures = []
    domain_rows = []
    slew_rows = []
    stage = None
    parasitics = set()
    damage = set()
    others = {}
    for mode in args.modes:
        if mode not in DOMAIN_CLOCKS:
            parser.error("unknown mode %s" % mode)
        for corner in args.corners:
            label = "%s %s" % (mode, CORNER_NAMES.get(corner, corner))
            try:
                session, limits, sinks, loads, slews = read_session(args.reports / ("%s_%s.tsv" % (mode, corner)))
            except ReportError as error:
                failures.append(str(error))
                continue
            if session["mode"] != mode or session["corner"] != corner:
                failures.append("%s: the report is of %s %s" % (label, session["mode"], session["corner"]))
                continue
            if stage not in (None, session["database"]):
                failures.append("%s: database %s, others %s" % (label, session["database"], stage))
            stage = session["database"]
            parasitics.add(session["parasitics"])
            damage.add(session["damage"])
            for load in loads:
                failures.append("%s %s: clock reaches %s (%s), neither a tree cell nor a clock pin"
                                % (label, load["domain"], load["pin"], load["cell"]))
            outside = [row for row in sinks if row["domain"] == "none"]
            others[(mode, corner)] = len(outside)
            for row in outside:
                if not row["pin"].startswith(CONTROLLERS + SPARES):
                    failures.append("%s: %s is clocked outside the three trees" % (label, row["pin"]))
            for domain in DOMAINS:
                figures = domain_figures(sinks, domain, DOMAIN_CLOCKS[mode][domain], failures, label)
                if figures:
                    domain_rows.append(dict(mode=mode, corner=corner, domain=domain, **figures))
            figures = slew_figures(limits, slews, failures, label, args.worst)
            slew_rows.append(dict(mode=mode, corner=corner, **figures))

    out = args.reports
    columns = ["domain", "mode", "corner", "flops", "insertion_min_ps", "insertion_mean_ps", "insertion_max_ps",
               "early_min_ps", "skew_late_ps", "skew_early_ps", "skew_ps", "spread_late_early_ps", "earliest_flop", "latest_flop",
               "memories", "memory_min_ps", "memory_max_ps", "result"]
    with open(out / "clocks.tsv", "w") as tsv:
        tsv.write("\t".join(columns) + "\n")
        for row in sorted(domain_rows, key=lambda row: (DOMAINS.index(row["domain"]), row["mode"], row["corner"])):
            tsv.write("\t".join(text_value(row[key], 2) for key in columns) + "\n")
    slew_columns = ["mode", "corner", "pins", "limit_ps", "worst_slew_ps", "over_limit", "result"]
    with open(out / "clock_slews.tsv", "w") as tsv:
        tsv.write("\t".join(slew_columns + ["pin", "cell", "slew_ps"]) + "\n")
        for row in slew_rows:
            for pin in row["worst"]:
                tsv.write("\t".join([text_value(row[key], 2) for key in slew_columns]
                                    + [pin["pin"], pin["cell"], text_value(pin["slew_ps"], 2)]) + "\n")

    lines = ["Clock trees of %s (%s parasitics%s)" % (stage or "no database", ", ".join(sorted(parasitics)) or "no",
                                                       "" if damage <= {"none"} else ", damaged: " + ", ".join(sorted(damage - {"none"}))),
             "", textwrap.fill(SKEW_DEFINITION, 100), "",
             textwrap.fill("Limits: skew %.0f ps, insertion %.0f ps, clock slew as the constraints of each mode "
                           "set it. Times are in ps. Skew L and skew E are the spreads of the late and the early "
                           "latency, and ins is the late latency." % (SKEW_LIMIT_PS, INSERTION_LIMIT_PS), 100), ""]
    heading = "%-6s %-8s %-8s %6s %8s %8s %8s %7s %7s %8s %8s  %s" % (
        "domain", "mode", "corner", "flops", "ins min", "ins mean", "ins max", "skew L", "skew E", "mem min", "mem max", "result")
    lines.append(heading)
    for row in sorted(domain_rows, key=lambda row: (DOMAINS.index(row["domain"]), args.modes.index(row["mode"]),
                                                     args.corners.index(row["corner"]))):
        lines.append("%-6s %-8s %-8s %6d %8s %8s %8s %7s %7s %8s %8s  %s" % (
            row["domain"], row["mode"], CORNER_NAMES.get(row["corner"], row["corner"]), row["flops"],
            text_value(row["insertion_min_ps"]), text_value(row["insertion_mean_ps"]),
            text_value(row["insertion_max_ps"]), text_value(row["skew_late_ps"]), text_value(row["skew_early_ps"]),
            text_value(row["memory_min_ps"]), text_value(row["memory_max_ps"]), row["result"]))
    lines.append("")
    lines.append("Worst skew of each domain, between the earliest and the latest flop:")
    for domain in DOMAINS:
        rows = [row for row in domain_rows if row["domain"] == domain]
        if rows:
            row = max(rows, key=lambda row: row["skew_ps"])
            lines.append("  %s, %s %s, %.1f ps: %s and %s" % (domain, row["mode"], CORNER_NAMES.get(row["corner"], row["corner"]),
                                                              row["skew_ps"], row["earliest_flop"], row["latest_flop"]))
    lines.append("")
    lines.append("Clock pin slew:")
    lines.append("%-8s %-8s %7s %8s %8s %6s  %s" % ("mode", "corner", "pins", "limit", "worst", "over", "result"))
    for row in slew_rows:
        lines.append("%-8s %-8s %7d %8s %8s %6d  %s" % (row["mode"], CORNER_NAMES.get(row["corner"], row["corner"]),
                                                        row["pins"], row["limit_ps"], text_value(row["worst_slew_ps"]),
                                                        row["over_limit"], row["result"]))
        for pin in row["worst"][:3]:
            lines.append("    %8s ps  %s (%s)" % (text_value(pin["slew_ps"]), pin["pin"], pin["cell"]))
    if others:
        lines.append("")
        lines.append("Register clock pins outside the three trees (the controllers' own flops and the spare flops): %s"
                     % ", ".join(sorted({str(count) for count in others.values()})))
    lines.append("")
    if failures:
        lines.append("%d failures:" % len(failures))
        lines.extend("  " + failure for failure in failures)
    else:
        lines.append("every domain, mode and corner within the limits")
    text = "\n".join(lines) + "\n"
    (out / "clocks.txt").write_text(text)
    sys.stdout.write(text)
    if args.expect_failure:
        seen = [expected for expected in args.expect_failure if any(expected in failure for failure in failures)]
        for expected in args.expect_failure:
            print("expected failure '%s' %s" % (expected, "seen" if expected in seen else "not seen"))
        return 0 if len(seen) == len(args.expect_failure) else 1
    # slew misses that the pending list names are reported and let stand; a row with nothing under it fails
    pending = set()
    if args.pending.is_file():
        pending = {line.split()[0] for line in args.pending.read_text().splitlines()
                   if line.strip() and not line.startswith("#")}
    slew_misses = [failure for failure in failures if "clock pins over the slew limit" in failure]
    if "clock_slew" in pending:
        if not slew_misses:
            print("clock_slew: listed in %s but no slew is over the limit" % args.pending)
            return 1
        print("clock_slew: %d misses stand as pending" % len(slew_misses))
        failures = [failure for failure in failures if failure not in slew_misses]
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
