# Setup repair on a legal placement

# Legalize, repair setup on the estimated wires and legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
