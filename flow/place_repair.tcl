# Timing-driven placement keeps none of the buffers that it tries while cells are still far from
# their places (GPL_KEEP_OVERFLOW = 0), since those piled up on the long buses. Setup is repaired
# here once, on the spread placement.
estimate_parasitics -placement
repair_timing_helper -setup
