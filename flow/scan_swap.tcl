# Scan swap: each DFFHQN flop becomes the SDFH flop of the same drive and Vt

# scan_replace fails on ASAP7, so the swap is done in the database. Both cells
# give QN = !D with the enable low, so the logic keeps its polarity. A new flop
# keeps the old name and nets, SE goes on scan_en, and SI stays open until the
# chains are stitched after global placement.

set scan_enable_net [$block findNet scan_en]
if {$scan_enable_net eq "NULL"} {
  error "scan_en has no net in the netlist"
}

set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> size vt]} {
    continue
  }
  set new_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$new_master eq "NULL"} {
    error "no scan flop SDFHx${size}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend connections $pin $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}
global_connect
puts "scan swap: $swapped flops"
