# Setup repair on placement parasitics, before legalization

estimate_parasitics -placement
repair_timing -setup
