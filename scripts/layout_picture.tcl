# =============================================================================
# layout_picture.tcl : small picture of the routed block
# =============================================================================

# Run with QT_QPA_PLATFORM=offscreen; PICTURE_DEF and PICTURE_FILE name the
# layout and the image.
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $kit/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# Signal routing and cells; the supply grid would hide the rest.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 600 $::env(PICTURE_FILE)
