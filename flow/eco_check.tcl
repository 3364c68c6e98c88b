# the router's rule check on a routed database, every net regular
# Reads QE_ECO_CHECK_DB and writes the router's violations in the strip
# QE_ECO_CHECK_STRIP (left and right edge in database units) to
# QE_ECO_CHECK_RPT, with their count in the log. The whole block at once
# took more than the machine's 47 GB; sign-off's routing check, which
# runs the same check, also goes strip by strip.
read_db $::env(QE_ECO_CHECK_DB)
set block [ord::get_db_block]
lassign $::env(QE_ECO_CHECK_STRIP) left right
drt::check_drc -box [list $left -1000000000 $right 1000000000] \
  -output_file $::env(QE_ECO_CHECK_RPT) -marker_name eco_check
set category [$block findMarkerCategory eco_check]
set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "eco check: $count violations between x = $left and $right"
