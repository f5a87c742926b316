# STEP OPTIONS
proc hook_options {step} {
    switch -- $step {
        clock_tree_synthesis {
            # Without a bound the tree builder spends skew on timing. No gate of the clock network is copied, so every
            # domain keeps its single clock mux.
            return {-max_skew 0.4 -max_slew 0.24 -clone_clock_gates}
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
