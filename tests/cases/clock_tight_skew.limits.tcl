# Clock limits with a tight skew bound

# Hold the spread to 1% of the period, less than the routed engine has
set limit(engine_offset) 30.0
set limit(skew_share) 0.01
