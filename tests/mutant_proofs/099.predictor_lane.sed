# ==============================================================================
# 099.predictor_lane.sed : lane 3 marks update elements as candidates
# ==============================================================================

# BANK 3 is lane 3 alone, so the other three lanes keep the term
s/element_valid && !element_update$/element_valid \&\& (BANK == 2'd3 || !element_update)/
