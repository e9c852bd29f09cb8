# Tree builder options of the place-and-route tool beyond OpenROAD's own
# Without a skew bound it trades skew for slack, and inverters in the tree break the
# gated branches' polarity, so both are pinned here from the level's settings.
set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters]
