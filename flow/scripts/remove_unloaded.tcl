# Buffers and inverters that drive nothing

# Remove each buffer or inverter whose output reaches no pin and no port, until none is left.
# Timing-driven placement can leave such a copy behind after it has moved all its loads away.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set unloaded {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![regexp {^sg13g2_(buf|inv)_} [$master getName]] || [$inst isFixed]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          lappend unloaded [list $inst $net]
        }
      }
    }
    if {[llength $unloaded] == 0} {
      break
    }
    foreach item $unloaded {
      lassign $item inst net
      puts "Removing [$inst getName] ([[$inst getMaster] getName]), which drives nothing"
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "Removed $removed buffers and inverters that drive nothing"
}
