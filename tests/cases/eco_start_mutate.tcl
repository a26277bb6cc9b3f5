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

write_db $::env(MUTATE_OUT)
