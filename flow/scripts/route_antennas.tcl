# Antenna repair on the routes

# Repair the antennas left on the routes
# The global routes gave none, but the detailed routes differ. Diodes need
# room, so the fill is taken out and put back around the repair.
# A round's reroute can leave a net over the ratio again, so up to three
# rounds run.
check_antennas
for {set round 1} {$round <= 3 && [ant::antenna_violation_count]} {incr round} {
  puts "antennas: round $round, [ant::antenna_violation_count] nets over the antenna ratio, repairing"
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  detailed_route \
    -droute_end_iter 64 \
    -output_drc $build/reports/${stage}_drc.rpt \
    -verbose 1
  check_antennas
}
