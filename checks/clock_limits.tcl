# Clock tree limits

# Keep the top's port registers near each engine's mean arrival
# The engine budgets allow 30 ps for this offset (constraints guide, Engine budgets).
set limit(engine_offset) 30.0

# Keep each clock's spread at registers and memories within a share of its period
# The specification sets no skew bound. Sign-off's clocks check allows the
# registers on port paths 5% of the period from the mean on ASAP7, and the
# whole spread is held to that share here.
set limit(skew_share) 0.05
