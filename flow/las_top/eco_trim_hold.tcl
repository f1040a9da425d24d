# Hold repair pads at global route, where the wire estimate gives the port
# registers about 13 ps less hold slack than extraction does, and in steps of
# whole delay cells. The read port's inputs then kept 47 ps of hold slack at
# FF behind 137 ps of delay cells at SS, and set the top's setup margin (run
# 13). A delay cell on a path with less than 40 ps of setup slack is taken out,
# or for an input's own buffer made a BUFx2 again, where the hold slack behind
# it, less the delay it gives up and a 2 ps guard, still keeps the hold margin
# in every mode and corner of this session.
set setup_limit 40
set guard 2
set candidates {}
foreach inst [get_cells -quiet -filter "ref_name =~ HB*" *] {
  set out [get_pins -of_objects $inst -filter "direction == output"]
  set setup [get_property $out slack_max]
  if { $setup < $setup_limit } {
    lappend candidates [list $setup [get_full_name $inst]]
  }
}

set ::eco_nets {}
set trimmed 0
set resized 0
foreach entry [lsort -real -index 0 $candidates] {
  set name [lindex $entry 1]
  set inst [get_cells $name]
  set in [get_pins -of_objects $inst -filter "direction == input"]
  set out [get_pins -of_objects $inst -filter "direction == output"]
  set hold [get_property $out slack_min]
  set delay 0
  foreach edge {rise fall} {
    set through [expr { [get_property $out arrival_min_$edge] - [get_property $in arrival_min_$edge] }]
    set delay [expr { max($delay, $through) }]
  }
  if { [string match hold* $name] } {
    if { $hold - $delay < $::env(HOLD_SLACK_MARGIN) + $guard } {
      continue
    }
    lappend ::eco_nets [get_full_name [get_nets -of_objects $in]] [get_full_name [get_nets -of_objects $out]]
    remove_buffers [list $inst]
    incr trimmed
  } else {
    # an input's buffer that hold repair made a delay cell: tried as a buffer again
    set master [get_property $inst ref_name]
    replace_cell $inst BUFx2_ASAP7_75t_R
    if { [get_property $out slack_min] < $::env(HOLD_SLACK_MARGIN) + $guard } {
      replace_cell $inst $master
    } else {
      incr resized
    }
  }
}
utl::info FLW 975 "of [llength $candidates] delay cells on paths under $setup_limit ps of setup slack,\
  took out $trimmed and made $resized buffers again"
