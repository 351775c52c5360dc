# ==============================================================================
# model.candidate_map.sed : map port assertion taken out, for the proofs
# ==============================================================================

# The front end does not take $onehot0, and the assertion is removed from the
# proof models anyway
/^  map_port_shared : assert property/,/else \$error/d
