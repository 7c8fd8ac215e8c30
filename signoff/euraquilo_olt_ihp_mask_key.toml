# euraquilo-olt release 2.1 (trigger mask write key) IHP SG13G2 reference: sign-off configuration
include = "signoff/euraquilo_olt_ihp.limits.toml"
design = "designs/euraquilo_olt_ihp_mask_key.json"
patience = 3

[files]
synth = "build/eco/mask_key/synth/ihp/euraquilo_olt.v"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
