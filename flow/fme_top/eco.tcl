# Unit top placement repairs

# Repair setup on the worst paths
repair_timing -setup -setup_margin 0 -max_passes 4 -repair_tns 20
