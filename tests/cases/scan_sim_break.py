#!/usr/bin/env python3
"""Bad copy of the stitched netlist for the scan simulation's self-test.

Three faults go into the copy: the first two flops of one chain trade places (the chain still
shifts, but against the chain map), one flop of another chain has its SCD pin tied low, and
the first SRAM macro has its A_MEN pin tied high.
"""
import argparse
import re
import sys


def read_map(path):
    chains = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("#"):
                continue
            chain, position, _, name = line.split(maxsplit=3)
            chains.setdefault(int(chain), {})[int(position)] = name.strip()
    return chains


# Connection of one pin: the instance name is written escaped, with a space after it
def pin_pattern(name, pin):
    return re.compile(r"(\\" + re.escape(name) + r" [^;]*?\." + pin + r"\()([^)]*)(\))", re.S)


def scd_net(netlist, name):
    match = pin_pattern(name, "SCD").search(netlist)
    if not match:
        sys.exit(f"scan_sim_break: no SCD pin of {name} in the netlist")
    return match.group(2)


def connect(netlist, name, pin, net):
    return pin_pattern(name, pin).sub(lambda match: match.group(1) + net + match.group(3), netlist, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_map")
    parser.add_argument("output")
    parser.add_argument("--swap-chain", type=int, default=0)
    parser.add_argument("--tie-chain", type=int, default=9)
    parser.add_argument("--tie-position", type=int, default=300)
    args = parser.parse_args()

    chains = read_map(args.chain_map)
    with open(args.netlist) as source:
        netlist = source.read()

    # Positions 0 and 1 trade places: each of the three flops takes another's scan input.
    first, second, third = (chains[args.swap_chain][position] for position in range(3))
    nets = {name: scd_net(netlist, name) for name in (first, second, third)}
    netlist = connect(netlist, first, "SCD", nets[third])
    netlist = connect(netlist, second, "SCD", nets[first])
    netlist = connect(netlist, third, "SCD", nets[second])
    print(f"scan_sim_break: chain {args.swap_chain} positions 0 and 1 swapped ({first}, {second})")

    tied = chains[args.tie_chain][args.tie_position]
    netlist = connect(netlist, tied, "SCD", "1'b0")
    print(f"scan_sim_break: chain {args.tie_chain} position {args.tie_position} SCD tied low ({tied})")

    sram = re.search(r"^\s*RM_IHPSG13_\w+ \\(\S+) ", netlist, re.M)
    if not sram:
        sys.exit("scan_sim_break: no SRAM macro in the netlist")
    netlist = connect(netlist, sram.group(1), "A_MEN", "1'b1")
    print(f"scan_sim_break: A_MEN of {sram.group(1)} tied high")

    with open(args.output, "w") as target:
        target.write(netlist)


if __name__ == "__main__":
    main()
