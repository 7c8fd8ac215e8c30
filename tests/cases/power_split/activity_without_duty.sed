# activity/activity.tcl
# Leave the select of each node-state port 0 with a rate and no duty
/u_node_ram\.u_macro\.csb0)" / s/ [^ ]*}$/}/
