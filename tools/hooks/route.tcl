# The run ends on placement and the supply grid. The routing check judges
# markers and opens, and the reports of each mode judge timing and its gaps,
# since this stage reads the layout's own constraints with scan_en free.
check_run {placement power_grid}
