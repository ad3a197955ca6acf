# Deliberate test bug, which check-scan must catch: the middle flop of slice chain 3 takes a constant scan input.
# The chain is cut there, so the shift pattern never reaches scan_out[3].

CHAIN = 3


def plant(copy):
    flops = copy.chain_flops("ntw_slice", CHAIN)
    middle = len(flops) // 2
    flop = flops[middle]
    copy.write(copy.replace_pins(copy.read(), {flop.name: {"SI": "1'b0"}}))
    return {"kind": "cut", "chain": CHAIN, "flop": flop.name, "position": middle,
            "unchained": len(flops) - middle}
