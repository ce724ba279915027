# Stands in for the route step's feed points in runs that judge no supply (bench, mutants,
# coverage and the early run), which come before the top is routed.
