set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# Stages that repair hold also read the fast corner, where sign-off checks hold too.
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
set_dont_use $::env(DONT_USE_CELLS)
