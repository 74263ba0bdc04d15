# The clock trees. The tree builder's own -max_slew and -max_skew take the
# level's slew aim and skew bound.
clock_tree_synthesis -buf_list $::clock_buffers -root_buf $::clock_root_buffer \
  -max_slew $::clock_slew -max_skew $::clock_skew
