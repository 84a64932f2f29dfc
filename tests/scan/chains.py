import argparse
import os
import random
import re
import sys

from netlist import Netlist, NetlistError, is_scan_flop, plain

PREAMBLE = 16


def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set clock_roots \{([^}]*)\}", text, re.M)
    if not match:
        raise NetlistError(f"{path}: no clock_roots")
    words = match.group(1).split()
    if len(words) % 2 or not words:
        raise NetlistError(f"{path}: clock_roots cannot be read")
    return {words[index + 1]: words[index] for index in range(0, len(words), 2)}


def read_table(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or lines[0].split("\t") != ["chain", "domain", "flops", "first", "last"]:
        raise NetlistError(f"{path}: unexpected header")
    table = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            raise NetlistError(f"{path}: cannot read '{line}'")
        chain, domain, flops, first, last = fields
        table[int(chain)] = {"domain": domain, "flops": int(flops), "first": plain(first), "last": plain(last)}
    if not table:
        raise NetlistError(f"{path}: no chains")
    return table


def trace(netlist, chain):
    net = f"test_si[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        reached = netlist.reach(net)
        ends = [(instance, pin, inverted) for instance, pin, inverted in reached
                if (instance is None and pin.startswith("test_so["))
                or (instance is not None and is_scan_flop(instance.master) and pin == "SI")]
        if len(ends) != 1:
            where = flops[-1].name if flops else f"test_si[{chain}]"
            names = ", ".join(pin if instance is None else instance.name for instance, pin, _ in ends) or "nothing"
            return flops, inversions, f"after {where} the chain reaches {names}"
        instance, pin, inverted = ends[0]
        inversions += inverted
        if instance is None:
            if pin != f"test_so[{chain}]":
                return flops, inversions, f"ends at {pin}"
            return flops, inversions, None
        if instance.name in seen:
            return flops, inversions, f"loops at {instance.name}"
        seen.add(instance.name)
        flops.append(instance)
        net = netlist.output_net(instance, "QN")


# a cut link or two swapped links, to show that the check fails
def damage(netlist, table, mode):
    if mode == "cut":
        flops, _, problem = trace(netlist, 0)
        if problem or len(flops) < 3:
            raise NetlistError("chain 0 cannot be cut")
        victim = flops[len(flops) // 2]
        print(f"damage: {victim.name} scan-in tied low (chain 0)")
        return [(victim, "SI", "1'b0")]
    if mode == "swap":
        first = min(table)
        second = next(chain for chain in sorted(table) if table[chain]["flops"] != table[first]["flops"])
        flops_a, _, problem_a = trace(netlist, first)
        flops_b, _, problem_b = trace(netlist, second)
        if problem_a or problem_b:
            raise NetlistError("chains cannot be swapped")
        position = min(len(flops_a), len(flops_b)) // 2
        a, b = flops_a[position], flops_b[position]
        print(f"damage: scan-in of {a.name} (chain {first}) and {b.name} (chain {second}) swapped")
        return [(a, "SI", b.pins["SI"]), (b, "SI", a.pins["SI"])]
    raise NetlistError(f"unknown damage '{mode}', use cut or swap")


def prepare(arguments):
    roots = read_settings(arguments.settings)
    table = read_table(arguments.table)
    netlist = Netlist(arguments.netlist)
    simulated = arguments.netlist

    if arguments.damage:
        text = netlist.edited(damage(netlist, table, arguments.damage))
        simulated = os.path.join(arguments.out, "damaged.v")
        with open(simulated, "w") as handle:
            handle.write(text)
        netlist = Netlist(simulated)

    direction, high, low = netlist.ports.get("test_si", (None, None, None))
    if direction != "input" or high is None:
        raise NetlistError("test_si is not an input bus")
    chains = high - low + 1
    if sorted(table) != list(range(chains)):
        raise NetlistError(f"chain table lists {len(table)} chains, the netlist has {chains} scan ports")

    # structure
    problems = []
    traced = {}
    chained = set()
    for chain in range(chains):
        flops, inversions, problem = trace(netlist, chain)
        domains = {netlist.clock_root(flop, roots) for flop in flops}
        entry = table[chain]
        if problem is None:
            if len(flops) != entry["flops"]:
                problem = f"{len(flops)} flops, table says {entry['flops']}"
            elif flops[0].name != entry["first"] or flops[-1].name != entry["last"]:
                problem = "first or last flop differs from the table"
            elif domains != {entry["domain"]}:
                problem = f"clock domains {sorted(map(str, domains))}, table says {entry['domain']}"
        if problem:
            problems.append(f"chain {chain}: {problem}")
        chained.update(flop.name for flop in flops)
        polarity = (len(flops) + inversions) % 2 if problem is None else entry["flops"] % 2
        traced[chain] = (entry["domain"], len(flops), inversions, polarity, problem is None)

    # spare flops stay off the chains until a metal change uses them
    scan_flops = {name for name, instance in netlist.instances.items()
                  if is_scan_flop(instance.master) and not name.startswith("spare_")}
    loose = scan_flops - chained
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, for example {sorted(loose)[0]}")

    with open(os.path.join(arguments.out, "traced.tsv"), "w") as handle:
        handle.write("chain\tdomain\tflops\tinverting_links\tinverting\ttraced\n")
        for chain, (domain, flops, inversions, polarity, good) in traced.items():
            handle.write(f"{chain}\t{domain}\t{flops}\t{inversions}\t{polarity}\t{'yes' if good else 'no'}\n")

    # stimulus
    # the simulation expects the table's lengths, so a netlist that disagrees fails there as well
    longest = max(entry["flops"] for entry in table.values())
    length = 2 * longest + 16
    cycles = PREAMBLE + length
    generator = random.Random(arguments.seed)
    with open(os.path.join(arguments.out, "pattern.hex"), "w") as handle:
        for _ in range(cycles):
            handle.write(f"{generator.getrandbits(chains):0{(chains + 3) // 4}x}\n")
    with open(os.path.join(arguments.out, "expect.tsv"), "w") as handle:
        handle.write(f"# chains {chains} cycles {cycles} seed {arguments.seed}\n")
        for chain in range(chains):
            polarity = traced[chain][3]
            handle.write(f"{chain}\t{table[chain]['domain']}\t{table[chain]['flops']}\t{polarity}\n")
    with open(os.path.join(arguments.out, "scan_top.sv"), "w") as handle:
        handle.write(f"module scan_top;\n  scan_tb #(.CHAINS({chains}), .CYCLES({cycles})) bench ();\nendmodule\n")

    print(f"structure: {chains} chains, {len(chained)} of {len(scan_flops)} scan flops chained, "
          f"{sum(inversions for _, _, inversions, _, _ in traced.values())} inverting links")
    for problem in problems[:20]:
        print(f"structure: {problem}")
    if len(problems) > 20:
        print(f"structure: {len(problems) - 20} more")
    return 1 if problems else 0


def check(arguments):
    expect_path = os.path.join(arguments.out, "expect.tsv")
    with open(expect_path) as handle:
        header = handle.readline()
        match = re.match(r"# chains (\d+) cycles (\d+) seed (\d+)", header)
        if not match:
            raise NetlistError(f"{expect_path}: unexpected header")
        chains, cycles = int(match.group(1)), int(match.group(2))
        expected = {}
        for line in handle:
            chain, domain, flops, polarity = line.split()
            expected[int(chain)] = (domain, int(flops), int(polarity))
    if sorted(expected) != list(range(chains)):
        raise NetlistError(f"{expect_path}: chains missing")

    with open(os.path.join(arguments.out, "pattern.hex")) as handle:
        pattern = [int(line, 16) for line in handle if line.strip()]
    with open(os.path.join(arguments.out, "dump.txt")) as handle:
        dump = [line.strip() for line in handle if line.strip()]
    if len(pattern) != cycles or len(dump) != cycles:
        raise NetlistError(f"{len(pattern)} pattern lines and {len(dump)} dumped lines, {cycles} expected")
    if any(len(line) != chains for line in dump):
        raise NetlistError("dumped line of the wrong width")

    # the dump holds test_so with bit 0 last; the output after cycle t carries the input of cycle
    # t - flops, inverted once per inverting stage
    domains = {}
    failures = []
    for chain in range(chains):
        domain, flops, polarity = expected[chain]
        column = [line[chains - 1 - chain] for line in dump]
        compared = 0
        first_bad = None
        for cycle in range(PREAMBLE + flops, cycles):
            want = str(((pattern[cycle - flops] >> chain) & 1) ^ polarity)
            compared += 1
            if column[cycle] != want and first_bad is None:
                first_bad = (cycle, column[cycle], want)
        good = first_bad is None and compared > flops
        if not good:
            if first_bad:
                failures.append(f"chain {chain} ({domain}, {flops} flops): cycle {first_bad[0]} "
                                f"gave {first_bad[1]}, expected {first_bad[2]}")
            else:
                failures.append(f"chain {chain}: only {compared} bits compared")
        record = domains.setdefault(domain, {"chains": 0, "flops": 0, "failed": 0, "bits": 0})
        record["chains"] += 1
        record["flops"] += flops
        record["failed"] += 0 if good else 1
        record["bits"] += compared

    print(f"{'domain':8}{'chains':>8}{'flops':>8}{'failed':>8}{'compared':>10}{'cycles':>8}  result")
    for domain, record in sorted(domains.items()):
        result = "pass" if record["failed"] == 0 else "FAIL"
        print(f"{domain:8}{record['chains']:>8}{record['flops']:>8}{record['failed']:>8}{record['bits']:>10}"
              f"{cycles:>8}  {result}")
    for failure in failures[:20]:
        print(f"shift: {failure}")
    if len(failures) > 20:
        print(f"shift: {len(failures) - 20} more")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "check"])
    parser.add_argument("--netlist")
    parser.add_argument("--table")
    parser.add_argument("--settings")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--damage", default="")
    arguments = parser.parse_args()
    try:
        if arguments.step == "prepare":
            return prepare(arguments)
        return check(arguments)
    except (NetlistError, OSError, ValueError, StopIteration) as error:
        print(f"error: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
