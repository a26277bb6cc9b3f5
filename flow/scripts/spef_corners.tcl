# Corner parasitics

# Scale the nominal extraction for each corner
# The platform's extraction rules are nominal only. Sign-off takes 1.12
# times their capacitance at the slow corner and 0.88 at the fast one, and
# each corner's file here does the same through its capacitance unit.
set spef_in [open $spef_base.spef]
set spef_text [read $spef_in]
close $spef_in
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  if {![regsub {\n\*C_UNIT 1 PF\n} $spef_text "\n*C_UNIT $scale PF\n" scaled]} {
    error "spef_corners: $spef_base.spef has no capacitance unit of 1 PF"
  }
  set spef_out [open ${spef_base}_$corner.spef w]
  puts -nonewline $spef_out $scaled
  close $spef_out
}
puts "spef_corners: wrote ${spef_base}_slow.spef, _typ.spef and _fast.spef"
