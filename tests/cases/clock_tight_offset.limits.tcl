# Clock limits with a tight offset bound for the top's port registers

# Hold every port register to 1 ps of its engine's mean arrival, less than the routed top has
set limit(engine_offset) 1.0
set limit(skew_share) 0.05
