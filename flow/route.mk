# Routing: signals stay on M2 to M7, since M8 and M9 carry the SoC's supply

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Antenna repair: diodes at global route, then after detailed route until
# clean or five rounds
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The detailed router ends after 20 iterations in place of its default 64.
# In the first full route the count reached its last marker by iteration 6,
# and iterations 6 to 60 took 1 h 45 min without changing it (run record
# "Detailed route"); a marker left at 20 is a cause to find, not to iterate.
export DETAILED_ROUTE_END_ITERATION = 20
