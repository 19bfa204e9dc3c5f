# The placed database is judged on its setup slack, and the tree stage is the
# flow's first timing repair, so one setup pass runs here ahead of legalization.
estimate_parasitics -placement
repair_timing_helper -setup
