# STEP OPTIONS
proc hook_options {step} {
    switch -- $step {
        clock_tree_synthesis {
            # Without a bound the tree builder spends skew on timing. The slew aim at ss stays under the 150 ps clock
            # pin limit at tt. The flow copies the clock gates itself, so the tree builder copies none.
            return {-max_skew 0.4 -max_slew 0.21 -no_gate_clones}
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
