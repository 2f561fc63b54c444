# Options of the layout tool's own for the slice, beyond OpenROAD's

# Clock tree: the builder spends skew on timing unless -max_skew bounds it, and -max_slew aims the clock
# pins' edges under sign-off's 60 ps at the typical corner (the tree is built at the slow one).
SLICE_CTS_OPTIONS := -max_skew 25 -max_slew 60
