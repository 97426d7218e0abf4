# ===========================================================================
# func_1180mhz.sdc : functional mode at 1.18 GHz, the base grade
# ===========================================================================

source [file join [file dirname [info script]] grade_1180mhz.sdc]
source [file join [file dirname [info script]] func.sdc]
