# ============================================================================
# image.tcl
# Layout picture of one stage database
# ============================================================================

# The off-screen GUI that save_image starts reads the rest of its script
# line by line and broke multi-line commands after it, so the picture is
# taken in a session of its own.
source flow/lib/physical.tcl
set stage [env_or STAGE 3_place]
open_block $stage.odb
save_layout_image $build/reports/$stage.png
