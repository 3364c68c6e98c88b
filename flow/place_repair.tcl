# setup repair ahead of legalization
# The stock placement step repairs slew and load only. Setup is repaired here
# at both corners on the worst tenth of the failing endpoints, which sets the
# worst slack. The remaining endpoints are left to repair after the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 10 -verbose
