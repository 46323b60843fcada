# settings of the layout stages that only laypnr reads; flow/corners.tcl
# sources this file through LAYOUT_HOOKS

# the tree builder spends skew on the data paths unless -max_skew bounds it;
# 25 ps leaves the port registers well inside the specification's window
set ::clock_tree_options {-max_skew 25}
