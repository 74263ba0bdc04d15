# The run ends on unclocked or untimed ends; slack and limits are read from the reports.
check_run {clocked timed}
