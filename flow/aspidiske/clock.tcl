# ----------------------------------------------------------------------
# clock.tcl  Top-level clock tree stage
# ----------------------------------------------------------------------

# The top-level tree with the skew groups of setup.tcl is not built by
# this flow yet. The stage stops here, so that a placed database is never
# saved under the clock stage's name.

fail "clock: no top-level clock tree yet"
