# Picture of a placed layout with the spare cells and the cells of one path marked: openroad -gui with
# QT_QPA_PLATFORM=offscreen, from the DEF
read_lef $::env(KIT)/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $::env(KIT)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells only, spares in the first highlight colour and the path in the second
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
set block [ord::get_db_block]
select -type Inst -name spare_* -highlight 0
set file [open $::env(PATH_CELLS)]
foreach name [split [string trim [read $file]] \n] {
  if {[$block findInst $name] ne "NULL"} {
    select -type Inst -name $name -highlight 1
  }
}
close $file
gui::clear_selections
save_image -area $::env(AREA) -resolution $::env(RESOLUTION) $::env(PICTURE)
