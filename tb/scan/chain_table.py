"""Scan chain lengths by scan port"""

import argparse
import re
import sys


class ChainError(Exception):
    pass


def read_chains(path):
    """Chain lengths of a stitching record, checked against its flop lists"""
    lengths = {}
    flops = {}
    current = None
    with open(path) as record:
        for line in record:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                port = int(fields[1])
                if fields[4] != f"scan_in[{port}]" or fields[5] != f"scan_out[{port}]":
                    raise ChainError(f"{path}: chain {port} runs from {fields[4]} to {fields[5]}")
                if port in lengths:
                    raise ChainError(f"{path}: chain {port} listed twice")
                lengths[port] = int(fields[3])
                flops[port] = 0
                current = port
            elif current is None:
                raise ChainError(f"{path}: flop before the first chain")
            else:
                flops[current] += 1
    if not lengths:
        raise ChainError(f"{path}: no chain")
    for port, length in lengths.items():
        if flops[port] != length:
            raise ChainError(f"{path}: chain {port} has length {length} but lists {flops[port]} flops")
    return lengths


def port_bits(connection, port):
    """Block port bits of a partition pin, its bit 0 first"""
    items = [item.strip() for item in connection.strip().strip("{}").split(",")]
    bits = []
    for item in reversed(items):
        match = re.fullmatch(rf"{port}\[(\d+)\]", item)
        if not match:
            raise ChainError(f"partition pin {port} is driven by {item}, not by a block port")
        bits.append(int(match.group(1)))
    return bits


def partition_ports(netlist_path, module):
    """Block scan port of each partition scan port, for every copy"""
    with open(netlist_path) as netlist:
        text = netlist.read()
    copies = {}
    for match in re.finditer(rf"^\s*{module}\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
        name, connections = match.groups()
        pins = {}
        for pin in ("scan_in", "scan_out"):
            pin_match = re.search(rf"\.{pin}\((\{{[^}}]*\}}|[^()]*)\)", connections)
            if not pin_match:
                raise ChainError(f"{name}: no {pin} connection")
            pins[pin] = port_bits(pin_match.group(1), pin)
        if pins["scan_in"] != pins["scan_out"]:
            raise ChainError(f"{name}: scan_in {pins['scan_in']} and scan_out {pins['scan_out']} differ")
        copies[name] = pins["scan_in"]
    if not copies:
        raise ChainError(f"{netlist_path}: no instance of {module}")
    return copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--partition-module", default="subchannel")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        partition = read_chains(args.partition_chains)
        if args.top_netlist is None:
            table = dict(partition)
            print(f"chain_table: {len(table)} partition chains")
        else:
            # Each copy's chains end at the block ports its scan pins meet
            table = {}
            copies = partition_ports(args.top_netlist, args.partition_module)
            for name, bits in copies.items():
                for partition_port, block_port in enumerate(bits):
                    if partition_port not in partition:
                        raise ChainError(f"{name}: scan port {partition_port} has no partition chain")
                    if block_port in table:
                        raise ChainError(f"{name}: block scan port {block_port} taken twice")
                    table[block_port] = partition[partition_port]
            top = read_chains(args.top_chains)
            for port, length in top.items():
                if port in table:
                    raise ChainError(f"top chain {port} is on a partition's scan port")
                table[port] = length
            print(f"chain_table: {len(table) - len(top)} partition chains in {len(copies)} copies, "
                  f"{len(top)} top chains")
    except (ChainError, OSError, ValueError, IndexError) as error:
        print(f"chain_table: FAIL, {error}")
        return 1

    with open(args.output, "w") as output:
        for port in sorted(table):
            output.write(f"@{port:x} {table[port]:x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
