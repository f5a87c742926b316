# STEP OPTIONS
proc hook_options {step} {
    switch -- $step {
        clock_tree_synthesis {
            # A skew bound lets the tree builder put skew on purpose into the tree and keep a reserve for it: at
            # 12 ns that took the whole 0.4 ns bound and left core_clk 0.5 ns later at ss (5.36 against 4.76 ns
            # after routing). With 0 it builds no skew on purpose, and repair_clock_tree bounds the skew after.
            # The slew aim at ss stays under the 150 ps clock pin limit at tt. Clock gates are not copied to the
            # leaf clusters: with 142 gates in core_clk the copies (860 of them) sat below a trunk slowed to match
            # them, 5.95 ns at ss against 4.84 ns without copies.
            # CTS_MAX_SLEW, where the Makefile sets it, takes the place of the 0.21 ns aim.
            set slew [expr {[info exists ::env(CTS_MAX_SLEW)] && $::env(CTS_MAX_SLEW) ne "" ? $::env(CTS_MAX_SLEW) : 0.21}]
            return [list -max_skew 0 -max_slew $slew]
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
