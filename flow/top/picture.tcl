# ============================================================================
# picture.tcl  Top layout picture of a DEF
# ============================================================================

source flow/technology.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $::env(SLICE_LEF)]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply mesh covers the whole die, so it is left out. Cells narrower
# than a few pixels are not drawn, which sets the resolution.
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.15}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
           $::env(IMAGE_FILE)
