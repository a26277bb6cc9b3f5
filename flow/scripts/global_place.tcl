# Global placement

# Buffer the ports
# Each port gets a buffer of its own, so that the top sees one known load
# and driver at every pin.
buffer_ports -inputs -outputs

# Place the read capture against the table pins
source $scripts/read_capture.tcl
set read_capture [place_read_capture 12.0]

# Spread the cells
global_placement -density 0.70 -routability_driven -timing_driven
foreach inst $read_capture {
  $inst setPlacementStatus PLACED
}
