# Trial clock trees for the flow's choice of tree (flow/pre_cts.tcl): the router's trials take a
# tree back with its cells, wiring, parasitics and constraints.
proc tree_trial_begin {} {
  begin_trial
}
proc tree_trial_undo {} {
  end_trial -undo
}
