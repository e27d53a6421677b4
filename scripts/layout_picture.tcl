set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [concat $platform/lef/asap7_tech_1x_201209.lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
    $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeram7_64x256.lef $platform/lef/fakeram_256x64.lef] {
  if {![string match *SRAM* $lef]} {
    read_lef $lef
  }
}
read_def $::env(ALIC_DEF)

# placed cells, pins and blockages; power and wires only when asked for
set options {
  {Instances/Physical/*} false
  {Misc/Instances/Names} true
  {Misc/Instances/Pins} false
  {Blockages/*} true
}
lappend options {Nets/Power} [expr {[info exists ::env(ALIC_GRID)] && $::env(ALIC_GRID)}]
lappend options {Nets/Ground} [expr {[info exists ::env(ALIC_GRID)] && $::env(ALIC_GRID)}]
lappend options {Nets/Signal} [expr {[info exists ::env(ALIC_WIRES)] && $::env(ALIC_WIRES)}]
lappend options {Nets/Clock} [expr {[info exists ::env(ALIC_WIRES)] && $::env(ALIC_WIRES)}]
set display {}
foreach {control visible} $options {
  lappend display -display_option [list $control $visible]
}

set width [expr {[info exists ::env(ALIC_PICTURE_WIDTH)] ? $::env(ALIC_PICTURE_WIDTH) : 1200}]
save_image -width $width {*}$display $::env(ALIC_PICTURE)
