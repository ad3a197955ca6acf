#!/usr/bin/env python3
"""Trace every scan chain of a netlist from its scan input port to its scan output port."""

import argparse
import re
import sys

import netlist

FLOP = re.compile(r"^SDF[HL]x")
FALLING_FLOP = re.compile(r"^SDFLx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_INPUT = re.compile(r"^(scan_in|scan_slice_in)\[(\d+)\]$")
SCAN_PIN = "scan_in"


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.submodule_paths = {}
        self.visited = {name: set() for name in modules}
        for name, module in modules.items():
            loads = {}
            for instance in module.instances:
                for pin, nets in instance.pins.items():
                    for bit, net in enumerate(nets):
                        loads.setdefault(net, []).append((instance, pin, bit))
            for left, right in module.assigns:
                loads.setdefault(right, []).append((None, left, 0))
            self.loads[name] = loads

    def ends(self, module_name, net):
        """Scan loads reached from a net through buffers and inverters, as (kind, item, bit, inversions)."""
        module = self.modules[module_name]
        found = []
        for instance, pin, bit in self.loads[module_name].get(net, []):
            if instance is None:
                found.extend(self.ends(module_name, pin))
            elif FLOP.match(instance.master) and pin == "SI":
                found.append(("flop", instance, 0, 0))
            elif instance.master in self.modules and pin == SCAN_PIN:
                found.append(("block", instance, bit, 0))
            elif BUFFER.match(instance.master) and pin == "A":
                found.extend(self.ends(module_name, instance.pins["Y"][0]))
            elif INVERTER.match(instance.master) and pin == "A":
                found.extend((kind, item, index, inversions + 1)
                             for kind, item, index, inversions in self.ends(module_name, instance.pins["Y"][0]))
        if module.ports.get(net.split("[")[0]) == "output" and net.startswith("scan_"):
            found.append(("port", net, 0, 0))
        return found

    def through_block(self, instance, bit):
        """Path from a block's scan input bit through the block, and the net that it leaves on."""
        key = (instance.master, bit)
        if key not in self.submodule_paths:
            port_bit = self.modules[instance.master].bits(SCAN_PIN)[bit]
            self.submodule_paths[key] = self.trace(instance.master, port_bit)
        path = self.submodule_paths[key]
        if path["end"] is None:
            return path, None
        module = self.modules[instance.master]
        out_name = path["end"].split("[")[0]
        out_bits = module.bits(out_name)
        out_net = instance.pins.get(out_name, [None] * len(out_bits))[out_bits.index(path["end"])]
        return path, out_net

    def trace(self, module_name, start):
        path = {"start": start, "flops": 0, "falling": 0, "inversions": 0, "end": None, "fault": None,
                "order": []}
        net = start
        while True:
            ends = self.ends(module_name, net)
            if len(ends) != 1:
                path["fault"] = f"{len(ends)} scan loads on net {net}"
                return path
            kind, item, bit, inversions = ends[0]
            path["inversions"] += inversions
            if kind == "port":
                path["end"] = item
                return path
            if kind == "flop":
                if item.name in self.visited[module_name]:
                    path["fault"] = f"loop at {item.name}"
                    return path
                self.visited[module_name].add(item.name)
                path["order"].append(item)
                path["flops"] += 1
                path["falling"] += 1 if FALLING_FLOP.match(item.master) else 0
                path["inversions"] += 1
                if not item.pins.get("QN"):
                    path["fault"] = f"no output net on {item.name}"
                    return path
                net = item.pins["QN"][0]
                continue
            inner, out_net = self.through_block(item, bit)
            if inner["fault"] or out_net is None:
                path["fault"] = f"inside {item.name}: {inner['fault'] or 'no output'}"
                return path
            path["flops"] += inner["flops"]
            path["falling"] += inner["falling"]
            path["inversions"] += inner["inversions"]
            net = out_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module whose scan ports start the chains")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = netlist.read(*args.netlists)
    if args.top not in modules:
        sys.exit(f"scan_chains: no module {args.top} in {' '.join(args.netlists)}")
    top = modules[args.top]
    tracer = Tracer(modules)

    # Chains in the order the testbench numbers them: scan_in, then scan_slice_in
    starts = []
    for name, direction in top.ports.items():
        if direction != "input":
            continue
        for bit in top.bits(name):
            match = SCAN_INPUT.match(bit)
            if match:
                starts.append((0 if match.group(1) == "scan_in" else 1, int(match.group(2)), bit))
    starts.sort()

    lines = []
    faults = 0
    for index, (_, _, start) in enumerate(starts):
        path = tracer.trace(args.top, start)
        expected_end = start.replace("_in[", "_out[")
        if path["fault"] is None and path["end"] != expected_end:
            path["fault"] = f"ends on {path['end']}"
        if path["fault"] is None and path["falling"]:
            path["fault"] = f"{path['falling']} falling-edge flops, whose shift takes half a cycle"
        faults += path["fault"] is not None
        lines.append(f"chain {index} {start} {path['end']} flops {path['flops']} "
                     f"inversions {path['inversions']} fault {path['fault'] or 'none'}")

    # Every scan flop of every module reached sits on some chain.
    for name, module in modules.items():
        if name != args.top and not any(instance.master == name for other in modules.values()
                                         for instance in other.instances):
            continue
        flops = {instance.name for instance in module.instances if FLOP.match(instance.master)}
        unchained = len(flops - tracer.visited[name])
        faults += unchained > 0
        lines.append(f"module {name} scan_flops {len(flops)} unchained {unchained}")

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"scan_chains: {len(starts)} chains, {faults} faults, table in {args.output}")


if __name__ == "__main__":
    main()
