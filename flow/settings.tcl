# LAYOUT SETTINGS
# The released grade's settings, then a faster speed grade's (make exports HENC_GRADE) and the compact outline's
# (make exports HENC_OUTLINE) over them.
source [file join [file dirname [info script]] henc.cfg]

# The timer traces a flop's clear-to-output arc only with this set. Each reset pin clears its synchronizer's flops
# and, through their outputs, forces tok_ready or out_valid low, so every timing session of the layout and the
# hand-off enables these arcs, and the reset bound of the constraints then times those paths and the timing
# views carry them as arcs.
set ::sta_preset_clear_arcs_enabled 1
if {[info exists ::env(HENC_GRADE)] && $::env(HENC_GRADE) ne "1000"} {
  source [file join [file dirname [info script]] henc_$::env(HENC_GRADE).cfg]
}
if {[info exists ::env(HENC_OUTLINE)] && $::env(HENC_OUTLINE) ne "released"} {
  source [file join [file dirname [info script]] henc_$::env(HENC_OUTLINE).cfg]
}
