# Legalisation with a wider search

# After hold repair the RB input corner of the slice is full: in slice run 18
# seven flip-flops of the write-data buffer found no free site within the
# default reach of 500 sites and 100 rows (DPL-0036). Every legalisation of
# the session, the flow's own included, searches 2,000 sites and 400 rows
# instead. Cells that fit nearby still land nearby.
if {[info commands detailed_placement_default] eq ""} {
  rename detailed_placement detailed_placement_default
  proc detailed_placement {args} {
    detailed_placement_default -max_displacement {2000 400} {*}$args
  }
}
