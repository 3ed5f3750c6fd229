# LAYOUT SETTINGS
# The released grade's settings, then a faster speed grade's (make exports HENC_GRADE) and the compact outline's
# (make exports HENC_OUTLINE) over them.
source [file join [file dirname [info script]] henc.cfg]
if {[info exists ::env(HENC_GRADE)] && $::env(HENC_GRADE) ne "1000"} {
  source [file join [file dirname [info script]] henc_$::env(HENC_GRADE).cfg]
}
if {[info exists ::env(HENC_OUTLINE)] && $::env(HENC_OUTLINE) ne "released"} {
  source [file join [file dirname [info script]] henc_$::env(HENC_OUTLINE).cfg]
}
