# the layout tool's tree builder, with its limit on skew
clock_tree_synthesis -root_buf $::env(CLOCK_TREE_BUFFER) -buf_list $::env(CLOCK_TREE_BUFFER) -max_skew 30
