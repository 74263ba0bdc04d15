# The run ends on unclocked or untimed ends alone, since the reports carry slack and limits.
check_run {clocked timed}
