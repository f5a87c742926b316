# STEP OPTIONS
proc hook_options {step} {
    switch -- $step {
        clock_tree_synthesis {
            # Without a bound the tree builder spends skew on timing. The slew aim at ss stays under the 150 ps clock
            # pin limit at tt. Each clock gate is copied for the leaf clusters it drives, so the gates sit at the leaf
            # level and a gated branch is no deeper than a free one; the flow keeps the clock muxes from being copied.
            return {-max_skew 0.4 -max_slew 0.21 -clone_clock_gates}
        }
        repair_hold {
            # The repair keeps extra hold slack in hand at ends that already meet the margin unless told not to;
            # that took 700 buffers in one ECO round that had two ends below the margin. Only ends that miss the
            # margin are padded.
            return {-hold_missed_only}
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
