# ============================================================================
# picture.tcl
# Layout picture of a placed or routed DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set die   [$block getDieArea]
set width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]

# About 1600 pixels across, whatever the die.
set resolution [expr {$width / 1600.0}]

# Cells and SRAMs over the top two metals; the supply straps would hide the rest.
set options {}
foreach option {
  {Layers/* false} {Layers/met4 true} {Layers/met5 true} {Nets/Power false} {Nets/Ground false}
  {Instances/Physical/* false}
} {
  lappend options -display_option $option
}
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
