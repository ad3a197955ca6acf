# Deliberate test bug, which check-xprop must catch: the top's ctl_rvalid flop holds its start state.
# The flop takes its own value back through an inverter on QN, as a register without reset or load would,
# so the four-state run of the top netlist must see ctl_rvalid unknown after reset.

FLOP = r"u_registers\.ctl_rvalid\$"
SIGNAL = "ctl_rvalid"


def plant(copy):
    text = copy.read()
    flops = copy.flop_pins(text, FLOP)
    if len(flops) != 1:
        raise SystemExit(f"xprop_output_held: {len(flops)} flops match {FLOP}")
    name, pins = next(iter(flops.items()))
    text = copy.replace_pins(text, {name: {"D": "broken_hold"}})
    text = copy.add_to_module(text, "ntw_top", [" wire broken_hold;"],
                              [f" INVx1_ASAP7_75t_R broken_hold_inverter (.A({pins['QN']}), .Y(broken_hold));"])
    copy.write(text)
    return {"kind": "flop held", "signal": SIGNAL, "flop": name}
