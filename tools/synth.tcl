# SETTINGS
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
proc read_file_list {list_file} {
  set list_dir [file dirname $list_file]
  set files {}
  set includes {}
  set handle [open $list_file]
  foreach line [split [read $handle] "\n"] {
    regsub {//.*$|#.*$} $line {} line
    foreach word $line {
      if {[string match +incdir+* $word]} {
        foreach dir [lrange [split $word +] 2 end] {
          if {$dir ne ""} { lappend includes $dir }
        }
        continue
      }
      if {![file exists $word] && [file exists [file join $list_dir $word]]} {
        set word [file join $list_dir $word]
      }
      lappend files $word
    }
  }
  close $handle
  return [list $files $includes]
}

lassign [read_file_list $::env(SYNTH_FILELIST)] sources includes
foreach dir $includes {
  read_rtl -include $dir
}
foreach box $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$sources

# Registers keep their names, and constant or equal ones stay, so that the
# register check of sign-off can pair every register of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT cells are priced above their LVT twins, which keeps them to the paths
# that need them, and paths between registers are built longer than the
# constraints say, as room for what placement loses.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE) derate $::env(SYNTH_DERATE)]

set sdc_dir [file dirname $::env(SYNTH_SDC)]
if {$::env(SYNTH_SDC_DIRS) ne ""} {
  set sdc_dir [lindex $::env(SYNTH_SDC_DIRS) 0]
}
read_sdc -read_dir $sdc_dir $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.txt
