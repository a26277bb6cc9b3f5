# Global placement

# Buffer the ports
# Each port gets a buffer of its own, so that the top sees one known load
# and driver at every pin.
buffer_ports -inputs -outputs

# Spread the cells
global_placement -density 0.70 -routability_driven -timing_driven
