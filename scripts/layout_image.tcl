foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the density map counts logic alone, so fill, decoupling and tap cells leave this copy of the design
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]]} {
    odb::dbInst_destroy $inst
  }
}
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
gui::set_heatmap Placement Alpha 60
gui::set_heatmap Placement rebuild

# macros and the density of the cells, without wires, grid, blockages, fill or taps
set controls {
  Layers/* false
  Nets/* false
  {Heat Maps/Placement Density} true
  Blockages/* false
  Tracks/* false
  Instances/Physical/* false
}
set options {}
foreach {control value} $controls {
  lappend options -display_option [list $control $value]
}
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
