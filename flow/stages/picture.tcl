# ----------------------------------------------------------------------------
# picture.tcl : a picture of a level's finished layout (final.png)
# ----------------------------------------------------------------------------
source flow/lib/openroad.tcl

load_stage final
save_layout_image final
