# global route derates M2 to M5 by 15%, not the 25% of the other levels. At 56 entries the
# tracker's vertical tracks crowd in a band level with the in-flight payload's top edge, and at
# 25% or 20% global routing kept 825 or 310 overflows after eight rounds (run Tracker at 56 entries).
ROUTING_ADJUSTMENT = 0.15
