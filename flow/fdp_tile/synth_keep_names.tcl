# Every register of the RTL is kept as a flip-flop of its own, so that sign-off's rtl check pairs
# them by name. Without the mark, opt_merge folds twin registers into one (res_ready into the
# result collector's history[0]), which leaves the RTL's copy unpaired.
# These wrappers must exist before ORFS's script runs 'yosys -import', which skips commands of
# the same name, so that its own calls to synth and dfflibmap land here.
proc synth {args} {
  yosys setattr -set keep 1 t:*dff* t:*DFF*
  yosys synth {*}$args
}

# The mark is dropped before mapping, so that flops that nothing reads are still removed.
proc dfflibmap {args} {
  yosys setattr -unset keep t:*dff* t:*DFF*
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
