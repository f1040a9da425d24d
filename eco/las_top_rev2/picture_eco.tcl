read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# the touched nets over the cells around them, other wires hidden
set block [ord::get_db_block]
set file [open $::env(ECO_TOUCHED)]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net == "NULL"} {
    set net [$block findNet $name]
  }
  if {$net == "NULL"} {
    error "no net $name"
  }
  gui::select Net [$net getName] "" 0 1
}
save_image -width 900 -area $::env(IMAGE_AREA) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(IMAGE_FILE)
