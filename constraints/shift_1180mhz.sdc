# ===========================================================================
# shift_1180mhz.sdc : scan shift mode at 1.18 GHz, the base grade
# ===========================================================================

source [file join [file dirname [info script]] grade_1180mhz.sdc]
source [file join [file dirname [info script]] shift.sdc]
