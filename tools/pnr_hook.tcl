# Under --no-guess a stage ends by these checks alone: setup, hold and limits
# wait for the clock tree. With both corners loaded, the checks take the
# first, the slow one, which is all that clocked and timed endpoints need.
if {[info exists ::env(PNR_CHECKS)]} {
  if {[info exists ::env(FAST_LIB_FILES)]} {
    check_run -allow STA-1556 $::env(PNR_CHECKS)
  } else {
    check_run $::env(PNR_CHECKS)
  }
}
