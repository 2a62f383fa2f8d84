# Under --no-guess a stage ends by these checks alone: setup, hold and limits
# wait for the clock tree.
if {[info exists ::env(PNR_CHECKS)]} {
  check_run $::env(PNR_CHECKS)
}
