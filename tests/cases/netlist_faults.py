#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from gate_netlist import BUFFER, OUTPUT_GATE, Netlist  # noqa: E402


def walked_chain(netlist, index):
    chain = netlist.chain(index)
    if chain.error or len(chain.members) < 8:
        sys.exit(f"chain {index} of {netlist.path} cannot be damaged: {chain.error or 'too short'}")
    return chain.members


# SCAN INPUT LEFT OPEN
def scan_cut(netlist, args):
    members = walked_chain(netlist, args.chain)
    position = len(members) // 3
    victim = netlist.instances[members[position]]
    pins = {pin: bits for pin, bits in victim.pins.items() if pin != "SCD"}
    return {victim: netlist.statement(victim, pins=pins)}, \
        f"SCD of {victim.name}, register {position} of chain {args.chain}, left open"


# TWO LINKS SWAPPED
def scan_swap(netlist, args):
    members = walked_chain(netlist, args.chain)
    positions = (len(members) // 4, len(members) // 2)
    first, second = (netlist.instances[members[position]] for position in positions)
    first_pins = dict(first.pins, SCD=second.pins["SCD"])
    second_pins = dict(second.pins, SCD=first.pins["SCD"])
    return {first: netlist.statement(first, pins=first_pins), second: netlist.statement(second, pins=second_pins)}, \
        f"SCD of registers {positions[0]} and {positions[1]} of chain {args.chain} swapped"


# RESET TIED OFF
def reset_tie(netlist, args):
    flop = netlist.source_flop(args.output)
    if flop is None:
        sys.exit(f"no flop with a reset pin drives {args.output} through buffers")
    pin = "RESET_B" if "RESET_B" in flop.pins else "SET_B"
    pins = dict(flop.pins, **{pin: ["1'b1"]})
    return {flop: netlist.statement(flop, pins=pins)}, f"{pin} of {flop.name}, behind {args.output}, tied to 1"


# ROOT GATE AS AN AND GATE
def gate_and(netlist, args):
    gate = netlist.instances.get(f"u_clk_rst.u_{args.domain}_gate.u_cell")
    if gate is None or "GCLK" not in gate.pins:
        sys.exit(f"no {args.domain} root clock gate in {netlist.path}")
    size = re.search(r"_(\d+)$", gate.cell).group(1)
    cell = f"sky130_fd_sc_hd__and2_{size}"
    pins = {"A": gate.pins["CLK"], "B": gate.pins["GATE"], "X": gate.pins["GCLK"]}
    return {gate: netlist.statement(gate, cell=cell, pins=pins)}, f"{gate.name} ({gate.cell}) replaced by {cell}"


# SCAN OUTPUT GATE ENABLED BY SCAN_EN
# The walk passes a scan output gate only where its other input comes from
# test_mode through buffers. Here the gate of the chain's scan output is
# enabled by scan_en instead, which a shift simulation alone does not see,
# since scan_en is high while the chain shifts.
def gate_enable(netlist, args):
    net = f"scan_out[{args.chain}]"
    while True:
        instance, pin = netlist.driver(net)
        if instance is None:
            sys.exit(f"scan_out[{args.chain}] of {netlist.path} reaches no scan output gate")
        if OUTPUT_GATE.fullmatch(instance.cell):
            break
        if not BUFFER.fullmatch(instance.cell):
            sys.exit(f"scan_out[{args.chain}] of {netlist.path} is driven by {instance.cell}, not a scan output gate")
        net = instance.net("A")
    test_mode = netlist.find("test_mode")
    enable = [pin for pin in ("A", "B") if netlist._buffered_from(instance.net(pin)) == test_mode]
    if len(enable) != 1:
        sys.exit(f"{instance.name} has {len(enable)} inputs from test_mode")
    pins = dict(instance.pins, **{enable[0]: ["scan_en"]})
    return {instance: netlist.statement(instance, pins=pins)}, \
        f"{enable[0]} of {instance.name}, the scan output gate of chain {args.chain}, moved from test_mode to scan_en"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["scan-cut", "scan-swap", "gate-enable", "reset-tie", "gate-and"])
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("damaged", type=pathlib.Path)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--output", default="host_tx_valid")
    parser.add_argument("--domain", choices=["core", "smp"], default="core")
    args = parser.parse_args()

    faults = {"scan-cut": scan_cut, "scan-swap": scan_swap, "gate-enable": gate_enable, "reset-tie": reset_tie, "gate-and": gate_and}
    netlist = Netlist(args.netlist)
    replacements, description = faults[args.fault](netlist, args)
    args.damaged.parent.mkdir(parents=True, exist_ok=True)
    args.damaged.write_text(netlist.edited(replacements))
    print(f"{args.damaged}: {description}")


if __name__ == "__main__":
    main()
