# SLICE BUDGETS IN THE REPAIRS
# Timing reads every slice at its port budgets rather than at its own delays, the min
# view for hold and the max view for setup (flow/rob_top/budget_views.tcl), so that the
# repairs hold each slice port's budgets through the session.
foreach corner {ss ff} {
    read_liberty -corner $corner -min build/rob_top/budget/rob_slice_budget_min_$corner.lib
    read_liberty -corner $corner -max build/rob_top/budget/rob_slice_budget_max_$corner.lib
}
