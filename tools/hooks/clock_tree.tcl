# the clock tree with its skew bounded, since the tree builder otherwise spends skew on timing; the
# caller sets tree_options and tree_skew (ps)
clock_tree_synthesis {*}$tree_options -max_skew $tree_skew
