# A level that sets HOLD_CORNERS (SS, then FF) loads both, so that hold is repaired at the fast
# corner too. A view session keeps its one corner.
if {[info exists HOLD_CORNERS] && ![info exists ::env(LIB_CORNER)]} {
  define_corners {*}$HOLD_CORNERS
  foreach corner $HOLD_CORNERS {
    foreach lib [concat [kit_lib_files $corner] $MACRO_LIB_FILES] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $LIB_FILES $MACRO_LIB_FILES] {
    read_liberty $lib
  }
}

# Block views
# The slow view serves every stage of a single-corner run; the fast view joins it where
# HOLD_CORNERS names FF.
proc read_block_libs {} {
  global HOLD_CORNERS
  if {[info exists HOLD_CORNERS] && ![info exists ::env(LIB_CORNER)]} {
    foreach lib $::env(BLOCK_LIB_FILES) {
      read_liberty -corner SS $lib
    }
    foreach lib $::env(BLOCK_FAST_LIB_FILES) {
      read_liberty -corner FF $lib
    }
  } else {
    foreach lib $::env(BLOCK_LIB_FILES) {
      read_liberty $lib
    }
  }
}
