import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

from netlist import Netlist, NetlistError, base, is_buffer, is_inverter


def flop_behind(netlist, port):
    net = port
    for _ in range(32):
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net not in netlist.drivers:
            break
        driver, pin = netlist.drivers[net]
        if pin == "QN" and base(driver.master).startswith(("SDFH", "DFFH")):
            return driver
        if not (is_buffer(driver.master) or is_inverter(driver.master)):
            raise NetlistError(f"{port} comes from {driver.master} {driver.name}, not from a flop")
        net = driver.pins.get("A")
    raise NetlistError(f"no flop found behind {port}")


def main():
    if len(sys.argv) != 4:
        print("usage: damage.py NETLIST OUTPUT_PORT DAMAGED")
        return 2
    source, port, target = sys.argv[1:]
    try:
        netlist = Netlist(source)
        flop = flop_behind(netlist, port)
        # the flop loads its own inverted output, so it toggles from X and never sees its reset
        text = netlist.edited([(flop, "D", netlist.output_net(flop, "QN"))])
        with open(target, "w") as handle:
            handle.write(text)
    except (NetlistError, OSError) as error:
        print(f"error: {error}")
        return 2
    print(f"damage: {flop.name} behind {port} loses its reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
