# =============================================================================
# placed_image.tcl : picture of the placed design
# =============================================================================

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $kit/lef/fakeram_256x128.lef
read_def build/flow/results/5_place.def
save_image -resolution 0.4 doc/images/cfu_placed.png
