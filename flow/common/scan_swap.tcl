set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 920 "scan_en drives no net"
}

# the input port behind a flop's clock, through buffers, inverters and clock gates
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Every DFFHQN becomes an SDFHx1 of the same Vt and name. Both give QN as
# the complement of the captured D, so the data path keeps its polarity.
# The TAP domain is not scanned: its flops (DFFASRHQNx1, and the plain ones
# on jtag_tck, such as its status synchronizer) stay off the chains. Any
# other register has no scan twin here and stops the flow.
set swapped 0
set kept 0
set unscannable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match DFFASRHQN* $master_name] } {
    incr kept
    continue
  }
  if { [string match DFFHQN* $master_name] && [clock_port $inst] == "jtag_tck" } {
    incr kept
    continue
  }
  # Leaving shift mode must reset the core and register domains, so the two
  # synchronizers of scan_mode stay plain flops: through the shift they load
  # scan_mode itself, and their output is known when shift mode ends.
  if { [string match DFFHQN* $master_name] && [string match *_scan_sync.sync_stage* [$inst getName]] } {
    incr kept
    continue
  }
  if { ![string match DFFHQN* $master_name] } {
    if { [string match DFF* $master_name] } {
      lappend unscannable "[$inst getName] ($master_name)"
    }
    continue
  }

  regexp {_ASAP7_75t_(\w+)$} $master_name -> vt
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

if { $unscannable != {} } {
  utl::error FLW 921 "registers without a scan twin: [join $unscannable {, }]"
}
utl::info FLW 922 "swapped $swapped flops to SDFHx1, kept $kept flops of the TAP domain"
