# Routing: signals stay on M2 to M7, since M8 and M9 carry the SoC's supply

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Antenna repair: diodes at global route, then after detailed route until
# clean or five rounds
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
