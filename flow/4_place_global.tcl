# Global placement

source [file join [file dirname [info script]] common.tcl]
open_stage 3_spares
check_constraints 1
check_supplies

# Place on the signal layers
# Placement runs without the routing layer adjustments and without swelling cells for routes,
# because swollen cells pack the rest of each region too tightly.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

save_stage 4_place_global
