# Setup repair at placement

# Repair setup on the placement's wires before the cells are legalized
# The sliced registers stand far apart across their bands, and the carry chains between
# them need buffers and larger cells that repair_design does not give. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
