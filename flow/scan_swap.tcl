set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0

# The scan twin has two pins more than the flop, which swapMaster refuses, so
# each flop is made anew under its own name on the same nets. SE joins
# scan_en now; SI waits for the stitching after the first placement.
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    puts "scan: $name stays out of the chains"
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"
