# REPAIR
# No buffering against crosstalk, which no limit asks for and which overflowed the top's routes.
set_signoff_parts -noise_cures 0

# CLOCK TREE
# Without a bound the tree builder spends skew on timing.
lappend clock_tree_options -max_skew $clock_max_skew
