# The run ends on placement, the supply grid and clocked, timed ends; the
# routing check judges markers, opens and slack against the open items.
check_run {placement power_grid clocked timed}
