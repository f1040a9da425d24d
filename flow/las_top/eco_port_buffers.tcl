# Sign-off wants a buffer between every input port that switches and its
# logic. The routed top had none on rd_valid, whose one load is the AND that
# masks it with the reset flop, so each input that still reaches a cell
# other than a buffer gets a BUFx2 beside its pin here.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && ![$master isBlock] && ![string match BUF* [$master getName]] } {
      set unbuffered 1
    }
  }
  if { !$unbuffered } {
    continue
  }
  set port [$bterm getName]
  set name "port_buffer_[string map {[ _ ] _} $port]"
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name $name -net_name ${name}_out \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  utl::info FLW 985 "buffered input $port"
}
