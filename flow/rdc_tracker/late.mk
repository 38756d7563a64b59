# 15% rather than the 25% of the other levels, because the vertical tracks crowd in a band
# level with the in-flight payload's top edge and global routing overflows at 20% and 25%
ROUTING_ADJUSTMENT = 0.15
