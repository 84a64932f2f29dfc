import re
import sys

OUTPUTS = {
    "rx": ["s_axis_tready", "xlt_req_valid", "xlt_rsp_ready", "cpl_valid"],
    "host": ["m_axi_awvalid", "m_axi_wvalid", "m_axi_bready"],
    "reg": ["csr_ack"],
}

# the slowest synchronizer of a reset release is three reg_clk edges plus one for the flops behind it
SETTLE = 40_000


class SampleError(Exception):
    pass


def read(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][:2] != ["#", "assert"] or len(lines[0]) != 9:
        raise SampleError(f"{path}: no reset header")
    header = lines[0]
    times = {"assert": int(header[2]), "host": int(header[4]), "rx": int(header[6]), "reg": int(header[8])}
    if lines[-1][:2] != ["#", "end"]:
        raise SampleError(f"{path}: the run did not finish")
    times["end"] = int(lines[-1][2])
    samples = []
    for fields in lines[1:-1]:
        if len(fields) < 3 or fields[1] not in OUTPUTS or len(fields) != 3 + len(OUTPUTS[fields[1]]):
            raise SampleError(f"{path}: cannot read '{' '.join(fields)}'")
        samples.append((int(fields[0]), fields[1], fields[2], fields[3:]))
    return times, samples


def main():
    if len(sys.argv) != 3:
        print("usage: check.py NETLIST_SAMPLES RTL_SAMPLES")
        return 2
    try:
        netlist_times, netlist = read(sys.argv[1])
        rtl_times, rtl = read(sys.argv[2])
    except (SampleError, OSError, ValueError) as error:
        print(f"error: {error}")
        return 2
    if netlist_times != rtl_times:
        print("error: the two runs have different reset times")
        return 2

    release = max(netlist_times[name] for name in ("host", "rx", "reg"))
    start = release + SETTLE
    end = netlist_times["end"]

    # rising edges per domain, and the edge count at the release
    edges = {}
    for domain in OUTPUTS:
        rising = [time for time, clock, level, _ in netlist if clock == domain and level == "1"]
        if not rising:
            print(f"error: no samples of the {domain} clock")
            return 2
        edges[domain] = (rising, sum(1 for edge in rising if edge <= release))

    rtl_by_key = {(time, domain, level): values for time, domain, level, values in rtl}
    report = {}
    for domain, names in OUTPUTS.items():
        for name in names:
            report[name] = {"domain": domain, "netlist_known": None, "rtl_known": None,
                            "first_x": None, "rtl_x": None, "differs": None, "checked": 0, "last": "?"}

    def known_from(entry, key, time, value):
        if value in "01":
            if entry[key] is None:
                entry[key] = time
        else:
            entry[key] = None

    for time, domain, level, values in netlist:
        other = rtl_by_key.get((time, domain, level))
        if other is None:
            print(f"error: the RTL run has no {domain} sample at {time} ps")
            return 2
        for index, name in enumerate(OUTPUTS[domain]):
            entry = report[name]
            known_from(entry, "netlist_known", time, values[index])
            known_from(entry, "rtl_known", time, other[index])
            if time < start:
                continue
            entry["checked"] += 1
            entry["last"] = values[index]
            if values[index] not in "01" and entry["first_x"] is None:
                entry["first_x"] = time
            if other[index] not in "01" and entry["rtl_x"] is None:
                entry["rtl_x"] = time
            if values[index] != other[index] and entry["differs"] is None:
                entry["differs"] = time

    def cycle(name, time):
        if time is None:
            return "-"
        rising, at_release = edges[report[name]["domain"]]
        return str(sum(1 for edge in rising if edge <= time) - at_release)

    def after_assert(time):
        if time is None:
            return "never"
        return f"{(time - netlist_times['assert']) / 1000:.1f}"

    failed = False
    print(f"resets fall at {netlist_times['assert'] / 1000:.3f} ns and the last rises at {release / 1000:.3f} ns")
    print(f"edges checked from {start / 1000:.3f} ns to {end / 1000:.3f} ns")
    print("known: ns after the resets fall from which the output stays 0 or 1")
    print("first X, RTL X, differs: rising edges of the own clock after the last reset rises")
    print(f"{'output':16}{'clock':7}{'edges':>7}{'known':>9}{'known RTL':>11}{'first X':>9}"
          f"{'RTL X':>7}{'differs':>9}{'final':>7}  result")
    for name, entry in report.items():
        bad = entry["first_x"] is not None or entry["rtl_x"] is not None or entry["differs"] is not None
        bad = bad or entry["checked"] < 200 or entry["netlist_known"] is None
        failed = failed or bad
        print(f"{name:16}{entry['domain']:7}{entry['checked']:>7}{after_assert(entry['netlist_known']):>9}"
              f"{after_assert(entry['rtl_known']):>11}{cycle(name, entry['first_x']):>9}"
              f"{cycle(name, entry['rtl_x']):>7}{cycle(name, entry['differs']):>9}{entry['last']:>7}  "
              f"{'FAIL' if bad else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
