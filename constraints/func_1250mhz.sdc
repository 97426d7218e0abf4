# ===========================================================================
# func_1250mhz.sdc : functional mode at 1.25 GHz, the speed grade of release 2.0
# ===========================================================================

source [file join [file dirname [info script]] grade_1250mhz.sdc]
source [file join [file dirname [info script]] func.sdc]
