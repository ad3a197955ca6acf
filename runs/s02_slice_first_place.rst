=========================================================
First placement of the slice in the planned outline (S02)
=========================================================

The slice (commit 8fbd4f2, tracker depth 16) was placed in the first
estimate of the outline, 129.6 x 102.6 um. The floorplan check failed on
utilization, and setup missed at the slow corner::

    check_placed: setup_slack_slow_ps -71.6
    check_placed: setup_tns_slow_ps -1404.5
    check_floorplan: utilization_pct 59.5
    check_floorplan: FAULT utilization 59.5% is over 52.0%

Cell area after placement was 5,571 um2 against the plan's 4,600 um2 of
routed cells, because the RTL has 8,308 registers where the plan counted
5,400.

The worst paths started at the merge buffer's line addresses. The 37-bit
match against all 32 entries decides whether a write allocates, and that
decision fed every entry's tag count and the adder of the credit counter::

    u_merge.g_contents[0].entry_address[10]/QN      134.1
    ...                                             (match, allocate, adder)
    ingress_credits[5]/D                            958.2   slack -71.6
    u_merge.count[27][0]/D                                  slack -58.2

Two RTL changes followed (commit 733fa32). A free entry now holds a tag
count of one, so an allocation no longer writes the count, and a merged
write returns its credit one cycle later, from a register. The next run also
moved the outline (run S03).
