# Picture of a final layout: openroad -gui with QT_QPA_PLATFORM=offscreen, from the DEF
read_lef $::env(KIT)/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $::env(KIT)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells and signal wires; supply straps, fillers and taps would hide them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -resolution $::env(RESOLUTION) $::env(PICTURE)
