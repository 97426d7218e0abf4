# ===========================================================================
# grade_1250mhz.sdc : clock periods of the 1.25 GHz, the speed grade of release 2.0
# ===========================================================================

# The one place where this grade's periods (ps) are set. The mode files, the
# synthesis floor and the project's SDC and timing-view checks read them
# from here.
set grade_core_period 800
set grade_axi_period  1600
