#!/usr/bin/env python3
"""Copies of the netlist or RTL with one known fault, each with a note of what was broken."""

import argparse
import pathlib
import re
import shutil
import sys

import netlist
import scan_chains


def write_defect(path, **facts):
    with open(path, "w") as output:
        for key, value in facts.items():
            output.write(f"{key} {value}\n")


def replace_pins(text, changes):
    """Connect pins of instances to other nets, given as {instance: {pin: net}}, in the netlist text."""
    statement = re.compile(r"^(\s*\w+\s+)(\\\S+|\w+)(\s*\()([^;]*)(\);)", re.M)
    done = set()

    def change(match):
        name = match.group(2)
        if name not in changes:
            return match.group(0)
        body = match.group(4)
        for pin, net in changes[name].items():
            connection = re.compile(r"\." + pin + r"\(([^()]*)\)")
            if len(connection.findall(body)) != 1:
                sys.exit(f"make_broken: {name} has no single .{pin}()")
            body = connection.sub(lambda _: f".{pin}({net})", body)
        done.add(name)
        return match.group(1) + name + match.group(3) + body + match.group(5)

    text = statement.sub(change, text)
    missing = set(changes) - done
    if missing:
        sys.exit(f"make_broken: no instance {sorted(missing)[0]}")
    return text


def chain_flops(netlist_path, top, chain):
    modules = netlist.read(netlist_path)
    tracer = scan_chains.Tracer(modules)
    path = tracer.trace(top, f"scan_in[{chain}]")
    if path["fault"]:
        sys.exit(f"make_broken: chain {chain} of the good netlist does not trace: {path['fault']}")
    return path["order"]


def scan_cut(args):
    # The chain's middle flop takes a constant in place of the flop before it.
    flops = chain_flops(args.netlist, args.top, args.chain)
    flop = flops[len(flops) // 2]
    text = replace_pins(pathlib.Path(args.netlist).read_text(), {flop.name: {"SI": "1'b0"}})
    pathlib.Path(args.output).write_text(text)
    write_defect(args.defect, kind="cut", chain=args.chain, flop=flop.name, position=len(flops) // 2,
                 unchained=len(flops) - len(flops) // 2)


def scan_exchange(args):
    # Two flops of one chain take each other's scan input, so the chain skips
    # the flops between them, which close into a loop of their own.
    flops = chain_flops(args.netlist, args.top, args.chain)
    first = flops[len(flops) // 4]
    second = flops[3 * len(flops) // 4]
    first_net = first.pins["SI"][0]
    second_net = second.pins["SI"][0]
    text = pathlib.Path(args.netlist).read_text()
    text = replace_pins(text, {first.name: {"SI": second_net}, second.name: {"SI": first_net}})
    pathlib.Path(args.output).write_text(text)
    skipped = 3 * len(flops) // 4 - len(flops) // 4
    write_defect(args.defect, kind="exchange", chain=args.chain, first=first.name, second=second.name,
                 length=len(flops) - skipped, unchained=skipped)


def flop_pins(text, pattern):
    """Instances of scan flops whose names match, with their pins, from the netlist text."""
    flops = {}
    for match in re.finditer(r"^\s*(SDF[HL]x\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", text, re.M):
        if re.search(pattern, match.group(2)):
            flops[match.group(2)] = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    return flops


def add_to_module(text, module, wires, instances):
    """Declare wires at the head of a module's body and add instances at its end."""
    start = re.search(r"^module\s+" + re.escape(module) + r"\b[^;]*;", text, re.M)
    if start is None:
        sys.exit(f"make_broken: no module {module}")
    end = text.index("\nendmodule", start.end())
    return (text[:start.end()] + "\n" + "\n".join(wires) + text[start.end():end] + "\n"
            + "\n".join(instances) + text[end:])


def output_held(args):
    # The flop takes its own value back through an inverter, so it never leaves
    # its start state, as a register without reset or load would.
    text = pathlib.Path(args.netlist).read_text()
    flops = flop_pins(text, args.flop)
    if len(flops) != 1:
        sys.exit(f"make_broken: {len(flops)} flops match {args.flop}")
    name, pins = next(iter(flops.items()))
    text = replace_pins(text, {name: {"D": "broken_hold"}})
    text = add_to_module(text, args.top, [" wire broken_hold;"],
                         [f" INVx1_ASAP7_75t_R broken_hold_inverter (.A({pins['QN']}), .Y(broken_hold));"])
    pathlib.Path(args.output).write_text(text)
    write_defect(args.defect, kind="flop held", signal=args.signal, flop=name)


def stage_added_netlist(args):
    # A flop and an inverter ahead of every east pass-through register
    text = pathlib.Path(args.netlist).read_text()
    flops = flop_pins(text, r"u_passthrough\.out_data\[\d+\]")
    if len(flops) != args.bits:
        sys.exit(f"make_broken: {len(flops)} east pass-through flops, {args.bits} expected")
    wires = [f" wire [{args.bits - 1}:0] broken_stage_qn;", f" wire [{args.bits - 1}:0] broken_stage;"]
    instances = []
    changes = {}
    for index, (name, pins) in enumerate(sorted(flops.items())):
        changes[name] = {"D": f"broken_stage[{index}]"}
        instances.append(f" SDFHx1_ASAP7_75t_R broken_stage_flop_{index} (.CLK({pins['CLK']}), .D({pins['D']}), "
                         f".SE(1'b0), .SI(1'b0), .QN(broken_stage_qn[{index}]));")
        instances.append(f" INVx1_ASAP7_75t_R broken_stage_inverter_{index} (.A(broken_stage_qn[{index}]), "
                         f".Y(broken_stage[{index}]));")
    text = add_to_module(replace_pins(text, changes), args.top, wires, instances)
    pathlib.Path(args.output).write_text(text)
    write_defect(args.defect, kind="extra stage", latency=4)


def copy_rtl(args):
    output = pathlib.Path(args.output)
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(args.rtl, output)
    return output


def edit_once(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"make_broken: {path.name} holds {text.count(old)} copies of the text to change")
    path.write_text(text.replace(old, new))


def reset_removed(args):
    # The read response valid keeps no reset value, so it holds its unknown start.
    output = copy_rtl(args)
    edit_once(output / "top" / "ntw_registers.sv", "      ctl_rvalid <= 1'b0;\n", "")
    write_defect(args.defect, kind="no reset", signal="ctl_rvalid")


def stage_added(args):
    # A fourth register on the pass-through bus
    output = copy_rtl(args)
    path = output / "top" / "ntw_passthrough.sv"
    edit_once(path, "  logic [ntw_pkg::PASS_WIDTH-1:0] centre_q;\n",
              "  logic [ntw_pkg::PASS_WIDTH-1:0] centre_q;\n  logic [ntw_pkg::PASS_WIDTH-1:0] extra_q;\n")
    edit_once(path, "    out_data <= centre_q;\n", "    extra_q <= centre_q;\n    out_data <= extra_q;\n")
    write_defect(args.defect, kind="extra stage", latency=4)


def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)

    for name, action in (("scan-cut", scan_cut), ("scan-exchange", scan_exchange)):
        kind = kinds.add_parser(name)
        kind.add_argument("--netlist", required=True)
        kind.add_argument("--top", default="ntw_slice")
        kind.add_argument("--chain", type=int, required=True)
        kind.add_argument("--output", required=True)
        kind.add_argument("--defect", required=True)
        kind.set_defaults(action=action)

    kind = kinds.add_parser("output-held")
    kind.add_argument("--netlist", required=True)
    kind.add_argument("--top", default="ntw_top")
    kind.add_argument("--flop", required=True, help="pattern of the flop's instance name")
    kind.add_argument("--signal", required=True, help="output that the flop drives")
    kind.add_argument("--output", required=True)
    kind.add_argument("--defect", required=True)
    kind.set_defaults(action=output_held)

    kind = kinds.add_parser("stage-added-netlist")
    kind.add_argument("--netlist", required=True)
    kind.add_argument("--top", default="ntw_top")
    kind.add_argument("--bits", type=int, default=560)
    kind.add_argument("--output", required=True)
    kind.add_argument("--defect", required=True)
    kind.set_defaults(action=stage_added_netlist)

    for name, action in (("reset-removed", reset_removed), ("stage-added", stage_added)):
        kind = kinds.add_parser(name)
        kind.add_argument("--rtl", required=True)
        kind.add_argument("--output", required=True)
        kind.add_argument("--defect", required=True)
        kind.set_defaults(action=action)

    args = parser.parse_args()
    args.action(args)
    print(f"make_broken: {args.kind} copy in {args.output}, note in {args.defect}")


if __name__ == "__main__":
    main()
