# Deliberate test bug, which check-scan must catch: two flops of slice chain 5 take each other's scan input.
# The chain then skips the flops between them, which close into a loop of their own. The shorter chain
# still shifts, so only its length against the stitch report and the flops left off every chain show it.

CHAIN = 5


def plant(copy):
    flops = copy.chain_flops("ntw_slice", CHAIN)
    first = flops[len(flops) // 4]
    second = flops[3 * len(flops) // 4]
    first_net = first.pins["SI"][0]
    second_net = second.pins["SI"][0]
    copy.write(copy.replace_pins(copy.read(), {first.name: {"SI": second_net}, second.name: {"SI": first_net}}))
    skipped = 3 * len(flops) // 4 - len(flops) // 4
    return {"kind": "exchange", "chain": CHAIN, "first": first.name, "second": second.name,
            "length": len(flops) - skipped, "unchained": skipped}
