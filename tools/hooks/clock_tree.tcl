# ===========================================================================
# clock_tree.tcl : tree builder options of laypnr
# ===========================================================================

# laypnr's tree builder trades skew for slack unless a bound is given.
lappend tree_options -max_skew $tree_skew
