set design $::env(VIEWS_DESIGN)
set dir $::env(VIEWS_DIR)

# every corner in one session, so that the port budgets count from one register at all of them
define_corners slow fast typical
foreach corner {slow fast typical} {
  foreach lib $::env(VIEWS_LIBERTY_${design}_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $dir/$design.v
link_design $design

# one extraction, read at every corner
foreach corner {slow fast typical} {
  read_spef -corner $corner $dir/${design}_$corner.spef
}
