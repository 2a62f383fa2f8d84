set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
