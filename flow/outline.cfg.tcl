# ============================================================================
# outline.cfg.tcl : outline shared by the partition and the top
# ============================================================================

# ---------------------------------------------------------------- outline
# The spine carries the return bus as well as the crossbar, about 3,950
# signals across its middle, and the north edge a band of rows for the
# root-port buffers.
set outline_aspect       3.5
set partition_count      6
set spine_height         123.0
set channel_width        10.0
set channel_limit        12.0
set die_margin_north     4.32
set die_margin_side      4.32

# ---------------------------------------------------------------- partition
# The requirements start a partition at 62% utilization. The die then
# misses its goal of 350,000 um2, which needed about 72%.
set partition_utilization 0.62
set partition_core_inset  1.08

# Partition origins sit on this grid, which holds every vertical track of
# M3, M5 and M7 in line with the top's own.
set partition_grid_x     0.576
set partition_grid_y     0.192
