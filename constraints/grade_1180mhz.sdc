# ===========================================================================
# grade_1180mhz.sdc : clock periods of the 1.18 GHz, the base grade
# ===========================================================================

# The one place where this grade's periods (ps) are set. The mode files, the
# synthesis floor and the project's SDC and timing-view checks read them
# from here.
set grade_core_period 847
set grade_axi_period  1694
