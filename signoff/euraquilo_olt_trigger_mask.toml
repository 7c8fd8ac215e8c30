# euraquilo-olt release 1.1 (trigger mask) on sky130_fd_sc_hd: sign-off configuration of the ECO
include = ["signoff/euraquilo_olt.limits.toml", "signoff/euraquilo_olt.power.toml"]
design = "designs/euraquilo_olt_trigger_mask.json"
patience = 3

[vars]
layout = "build/eco/trigger_mask/layout"

[files]
synth = "build/synth/sky130_trigger_mask/euraquilo_olt.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
