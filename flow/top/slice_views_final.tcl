# SLICE VIEWS OF THE LAST ECO AND THE FINAL TIMING
# Setup is read at the slow corner, on the view whose clock-to-output arcs
# take the latest arrival, and hold at the fast corner, on the early view,
# whose arcs take the earliest. The routed ECO stages before these read the
# latest-arrival view at both corners (see the early view in the views
# script).
set views_dir $::env(VIEWS_DIR)
set slice_lef $views_dir/dsa_slice.lef
read_liberty -corner slow $views_dir/dsa_slice_slow.lib
read_liberty -corner fast $views_dir/dsa_slice_fast_min.lib
