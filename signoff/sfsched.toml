# ============================================================================
# sfsched.toml : sign-off configuration of the sfsched level
# ============================================================================

include = "signoff/sfsched.limits.toml"
design  = "design.json"

[vars]
rev = "a0"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
