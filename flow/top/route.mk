# Top routing settings

export DETAILED_ROUTE_END_ITERATION = 64
