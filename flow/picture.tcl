# ============================================================================
# picture.tcl  Layout picture of a DEF
# ============================================================================

source flow/technology.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Microns a pixel; the documents' figures use a coarser one
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
save_image -resolution $resolution $::env(IMAGE_FILE)
