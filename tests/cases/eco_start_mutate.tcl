# Broken starts for the ECO's net search

read_db $::env(MUTATE_IN)
set block [ord::get_db_block]

# Rename one threshold copy so that the search misses it
if {$::env(MUTATE_KIND) eq "missing"} {
  foreach inst [$block getInsts] {
    if {[string match {u_ring.thresh_row\\\[5\\\]$_*} [$inst getName]]} {
      $inst rename "u_ring.thresh_spare_[$inst getName]"
      puts "mutate: [$inst getName] renamed"
    }
  }
}

# Add a second register whose name starts like ll_valid's
if {$::env(MUTATE_KIND) eq "ambiguous"} {
  set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
  set inst [odb::dbInst_create $block $master {u_ll_output.ll_valid$_copy}]
  puts "mutate: [$inst getName] added"
}

# Give lane 0's colmajor D driver another function with the same pins, or
# feed the gate on its B1 from ll_valid in place of the register's own Q
proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "mutate: [$net getName] has no driver"
}
if {$::env(MUTATE_KIND) in {keyorder hold}} {
  foreach inst [$block getInsts] {
    if {[string match {u_ll_output.ll_colmajor\\\[0\\\]$_*} [$inst getName]]} {
      set driver [output_driver [[$inst findITerm D] getNet]]
      if {$::env(MUTATE_KIND) eq "keyorder"} {
        $driver swapMaster [[ord::get_db] findMaster sg13g2_a21oi_1]
      } else {
        set driver [output_driver [[$driver findITerm B1] getNet]]
        foreach iterm [$driver getITerms] {
          if {[$iterm getNet] eq [[$inst findITerm Q] getNet]} {
            $iterm disconnect
            $iterm connect [$block findNet ll_valid_port]
          }
        }
      }
      puts "mutate: [$driver getName] changed"
    }
  }
}

write_db $::env(MUTATE_OUT)
