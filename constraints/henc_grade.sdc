# SPEED GRADE
# The core clock's period in ps: 1000 for the released grade (level henc) and 909 for the 1.1 GHz grade
# (henc_1100). make exports HENC_CORE_PERIOD for synthesis and layout, and each level's sign-off
# configuration sets it for every mode. The core period also bounds the reset pins and the Gray pointers.
# Unset, the period is the released grade's, which the 1.1 GHz grade's sign-off would fail on its period.
if {[info exists ::env(HENC_CORE_PERIOD)]} {
    set core_period $::env(HENC_CORE_PERIOD)
} else {
    set core_period 1000
}
