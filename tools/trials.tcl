# Trials that the flow can take back: the router's begin_trial and end_trial restore the design,
# its wiring, parasitics and constraints on -undo. The flow builds trial clock trees with them to
# choose its tree (flow/pre_cts.tcl), and the power stage takes back a recovery that kept no change
# together with the wires that its attempts removed (flow/recover_power.tcl).
proc trial_begin {} {
  begin_trial
}
proc trial_keep {} {
  end_trial -keep
}
proc trial_undo {} {
  end_trial -undo
}
