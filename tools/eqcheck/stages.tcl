# ==============================================================================
# stages.tcl : synthesis rerun that keeps gatesyn's inner stages
# ==============================================================================

# The project's synthesis script runs unchanged. Its synthesize call gets
# -stages, whose folder eqcheck takes as hints.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::env(HWC_STAGES)
}

source tools/synth.tcl
