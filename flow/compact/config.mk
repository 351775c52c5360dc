# ==============================================================================
# config.mk : flow settings of the compact outline c0
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../low_power/config.mk

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The cells fill about 60% of the free core, so the target density sits
# above that to leave the placer room to spread
export PLACE_DENSITY = 0.70
