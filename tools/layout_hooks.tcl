# STEP OPTIONS
proc hook_options {step} {
    switch -- $step {
        clock_tree_synthesis {
            # Without a bound the tree builder spends skew on timing. The slew aim at ss stays under the 150 ps clock
            # pin limit at tt. Clock gates are not copied to the leaf clusters: with 142 gates in core_clk the copies
            # (860 of them) sat below a trunk slowed to match them, 5.95 ns at ss against 4.84 ns without copies.
            return {-max_skew 0.4 -max_slew 0.21}
        }
        repair_hold {
            # The repair keeps extra hold slack in hand at ends that already meet the margin unless told not to;
            # that took 700 buffers in one ECO round that had two ends below the margin. Only ends that miss the
            # margin are padded.
            return {-hold_missed_only}
        }
        eco_detailed_route {
            # A metal-only ECO adds no cell, and the router's antenna cure otherwise placed two new load gates on its
            # long wires. Bridges alone cured the three violations.
            return {-bridge_antennas}
        }
        default {
            return {}
        }
    }
}

# EXTRA STEPS
proc hook_step {step} {
    switch -- $step {
        tree_built {
            repair_clock_tree -max_skew 0.4 -no_timing
        }
    }
}
