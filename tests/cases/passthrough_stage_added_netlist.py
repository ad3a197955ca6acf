# Deliberate test bug, which check-passthrough must catch: a fourth stage on the pass-through bus of the top netlist.
# A flop and an inverter go ahead of every east pass-through register, so the gate run must measure 4 cycles.

BITS = 560


def plant(copy):
    text = copy.read()
    flops = copy.flop_pins(text, r"u_passthrough\.out_data\[\d+\]")
    if len(flops) != BITS:
        raise SystemExit(f"passthrough_stage_added_netlist: {len(flops)} east pass-through flops, {BITS} expected")
    wires = [f" wire [{BITS - 1}:0] broken_stage_qn;", f" wire [{BITS - 1}:0] broken_stage;"]
    instances = []
    changes = {}
    for index, (name, pins) in enumerate(sorted(flops.items())):
        changes[name] = {"D": f"broken_stage[{index}]"}
        instances.append(f" SDFHx1_ASAP7_75t_R broken_stage_flop_{index} (.CLK({pins['CLK']}), .D({pins['D']}), "
                         f".SE(1'b0), .SI(1'b0), .QN(broken_stage_qn[{index}]));")
        instances.append(f" INVx1_ASAP7_75t_R broken_stage_inverter_{index} (.A(broken_stage_qn[{index}]), "
                         f".Y(broken_stage[{index}]));")
    copy.write(copy.add_to_module(copy.replace_pins(text, changes), "ntw_top", wires, instances))
    return {"kind": "extra stage", "latency": 4}
