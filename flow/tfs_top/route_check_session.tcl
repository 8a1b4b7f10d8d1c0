# The session of route_alone::drc: the router's check on the database in CHECK_DB, read afresh,
# over each box of CHECK_BOXES (x0 y0 x1 y1 in database units), each into CHECK_STEM_N.rpt. The
# check keeps the design that its first call read, so a later call in the same session judges
# wiring that has changed since (a net's old wire against its new neighbour): each check runs
# in a session of its own.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
set index 0
foreach {x0 y0 x1 y1} $::env(CHECK_BOXES) {
  set report $::env(CHECK_STEM)_$index.rpt
  file delete -force $report
  drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $report -marker_name check_$index
  incr index
}
puts "CHECKED $index"
