# ============================================================================
# sfsched_eco.toml : sign-off of release 1.1, the metal-only change
# ============================================================================

include = ["signoff/sfsched.limits.toml", "signoff/power_sources.toml"]
design  = "build/eco/design.json"
name    = "sfsched-$rev"

[vars]
rev  = "a1"
base = "a0"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[files]
synth = "build/eco/synth/sfsched.v"
def   = "build/eco/$rev/6_final.def"
gds   = "build/eco/$rev/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
