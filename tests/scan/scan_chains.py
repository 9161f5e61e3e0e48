#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

from netlist import NetlistError, buffer_kind, read_liberty, read_modules


class Chains:
    def __init__(self, module):
        self.module = module
        self.chains = {}
        self.report = []
        self.errors = []
        self.physical = set()


def bit_index(bit):
    return int(bit.rpartition("[")[2].rstrip("]") or 0)


def is_scan_flop(master, pins):
    return master.startswith("SDF") and "SI" in pins


def trace(module, cells, blocks):
    result = Chains(module)
    errors = result.errors
    parent = {}

    def find(net):
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    for left, right in module.assigns:
        parent[find(left)] = find(right)

    # chain points on each net: buffer and inverter inputs, scan inputs, chain entries of hardened blocks
    loads = defaultdict(list)
    scan_flops = []
    block_entries = []
    unknown = set()
    for instance in module.instances:
        nets = {pin: [find(bit) for bit in bits] for pin, bits in instance.pins.items()}
        instance.nets = nets
        if instance.master in blocks:
            block = blocks[instance.master]
            instance.bit_nets = {}
            for pin, pin_nets in nets.items():
                names = block.module.bits(pin)
                if len(names) != len(pin_nets):
                    errors.append(f"{instance.name}: pin {pin} has {len(pin_nets)} bits, "
                                  f"{block.module.name} has {len(names)}")
                    continue
                instance.bit_nets.update(zip(names, pin_nets))
            for entry in block.chains:
                if entry in instance.bit_nets:
                    loads[instance.bit_nets[entry]].append(("block", instance, entry))
                    block_entries.append((instance, entry))
                else:
                    errors.append(f"{instance.name}: chain entry {entry} is not connected")
        elif instance.master in cells:
            pins = cells[instance.master]
            if is_scan_flop(instance.master, pins):
                scan_flops.append(instance)
                if nets.get("SI"):
                    loads[nets["SI"][0]].append(("flop", instance, None))
            else:
                kind = buffer_kind(pins)
                if kind and nets.get(kind[0]):
                    loads[nets[kind[0]][0]].append(("buffer", instance, kind))
        elif instance.pins:
            unknown.add(instance.master)
        else:
            result.physical.add(instance.master)

    # a net named like an instance is illegal Verilog, which every simulator rejects
    instance_names = {instance.name for instance in module.instances}
    net_names = set()
    for instance in module.instances:
        for bits in instance.pins.values():
            net_names.update(bit[1:] if bit.startswith("\\") else bit.partition("[")[0] for bit in bits)
    clashes = sorted(net_names & instance_names)
    if clashes:
        errors.append(f"{module.name}: {len(clashes)} nets have the name of an instance, "
                      f"first {', '.join(clashes[:4])}")

    scan_in = sorted(module.bits("scan_in"), key=bit_index) if "scan_in" in module.direction else []
    scan_out = sorted(module.bits("scan_out"), key=bit_index) if "scan_out" in module.direction else []
    if not scan_in or len(scan_in) != len(scan_out):
        errors.append(f"{module.name}: scan_in has {len(scan_in)} bits and scan_out {len(scan_out)}")
        return result
    exits = defaultdict(list)
    for bit in scan_out:
        exits[find(bit)].append(bit)
    exit_of = {bit_index(bit): bit for bit in scan_out}

    def follow(net):
        ends = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            ends.extend(("port", bit, inversions) for bit in exits.get(net, []))
            for kind, instance, detail in loads.get(net, []):
                if kind == "buffer":
                    output = instance.nets.get(detail[1])
                    if output:
                        stack.append((output[0], inversions ^ detail[2]))
                else:
                    ends.append((kind, instance, detail, inversions))
        return ends

    def describe(end):
        if end[0] == "port":
            return end[1]
        if end[0] == "flop":
            return end[1].name
        return f"{end[1].name}/{end[2]}"

    visited = set()
    entered = set()
    for entry in scan_in:
        index = bit_index(entry)
        net = find(entry)
        length = 0
        inversions = 0
        inside = []
        first = last = None
        place = entry
        while True:
            ends = follow(net)
            if not ends:
                errors.append(f"chain {index}: {place} reaches no scan input and no scan_out (after {length} flops)")
                break
            if len(ends) > 1:
                errors.append(f"chain {index}: {place} forks into {', '.join(describe(end) for end in ends[:4])}")
                break
            end = ends[0]
            inversions += end[-1]
            if end[0] == "port":
                if end[1] != exit_of.get(index):
                    errors.append(f"chain {index}: enters at {entry} and leaves at {end[1]}")
                break
            if end[0] == "flop":
                flop = end[1]
                if flop.name in visited:
                    errors.append(f"chain {index}: {flop.name} is reached twice")
                    break
                visited.add(flop.name)
                length += 1
                first = first or flop.name
                last = flop.name
                pins = cells[flop.master]
                output = "QN" if "QN" in pins else "Q"
                inversions += output == "QN"
                place = flop.name
                if not flop.nets.get(output):
                    errors.append(f"chain {index}: {flop.name} has no {output} net")
                    break
                net = flop.nets[output][0]
            else:
                instance, pin = end[1], end[2]
                if (instance.name, pin) in entered:
                    errors.append(f"chain {index}: {instance.name}/{pin} is entered twice")
                    break
                entered.add((instance.name, pin))
                block = blocks[instance.master]
                exit_pin, block_length, block_inversions = block.chains[pin]
                length += block_length
                inversions += block_inversions
                inside.append(f"{block_length} in {instance.name}")
                place = f"{instance.name}/{exit_pin}"
                net = instance.bit_nets.get(exit_pin)
                if net is None:
                    errors.append(f"chain {index}: {place} is not connected")
                    break
        if length == 0:
            errors.append(f"chain {index}: no scan flop between {entry} and scan_out")
        result.chains[entry] = (exit_of.get(index), length, inversions % 2)
        through = f" ({', '.join(inside)})" if inside else ""
        parity = "inverted" if inversions % 2 else "not inverted"
        result.report.append(f"{module.name} chain {index}: {length} flops{through}, scan_out {parity}"
                             + (f", first {first}, last {last}" if first else ""))

    # every scan flop and every chain of every block on exactly one chain
    loose = [flop.name for flop in scan_flops if flop.name not in visited]
    if loose:
        errors.append(f"{module.name}: {len(loose)} of {len(scan_flops)} scan flops on no chain, "
                      f"first {', '.join(loose[:5])}")
    missed = [f"{instance.name}/{entry}" for instance, entry in block_entries if (instance.name, entry) not in entered]
    if missed:
        errors.append(f"{module.name}: {len(missed)} block chains on no chain, first {', '.join(missed[:5])}")
    if unknown:
        result.report.append(f"{module.name}: no Liberty pins, so no chain point, in {', '.join(sorted(unknown))}")
    result.report.append(f"{module.name}: {len(scan_flops)} scan flops of its own, {len(scan_in)} chains, "
                         f"longest {max(length for _, length, _ in result.chains.values())} flops")
    return result


def main():
    parser = argparse.ArgumentParser(description="trace scan chains through a gate-level netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block, traced first")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", required=True, help="chain index, length and inversion, for the testbench")
    parser.add_argument("--stubs", help="empty modules for the cells without pins, such as taps and fillers")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    blocks = {}
    physical = set()
    failed = False
    try:
        for path in arguments.block:
            for name, module in read_modules(path).items():
                block = trace(module, cells, blocks)
                print("\n".join(block.report))
                for error in block.errors:
                    print(f"ERROR {error}")
                failed |= bool(block.errors)
                physical |= block.physical
                blocks[name] = block
        modules = read_modules(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"netlist: no module {arguments.top} in {arguments.netlist}")
        top = trace(modules[arguments.top], cells, blocks)
    except NetlistError as error:
        print(f"ERROR {error}")
        return 1
    print("\n".join(top.report))
    for error in top.errors:
        print(f"ERROR {error}")
    failed |= bool(top.errors)
    physical |= top.physical

    if failed:
        print("scan chains: FAIL")
        return 1
    if arguments.stubs:
        with open(arguments.stubs, "w") as stubs:
            stubs.writelines(f"module {master};\nendmodule\n" for master in sorted(physical))
    with open(arguments.table, "w") as table:
        for entry, (_, length, inversion) in top.chains.items():
            table.write(f"{bit_index(entry)} {length} {inversion}\n")
    print("scan chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
