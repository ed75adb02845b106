# Walpole-ARQ clock figures of a routed database at one corner: insertion
# (the mean clock arrival at the registers) and its spread over flops, port
# registers, SRAMs and all registers, for clk and pclk.
#
# One corner a process, as sign-off loads them: with several corners in one
# session a clock's latency can mix them. The database is extracted with
# RCX_RULES, as the hand-off views are. It fails where a register's clock pin
# has no arrival, rather than leaving the pin out.
source flow/common.tcl

set corner $::env(CLOCK_CORNER)
set lib_key [dict get {SS SLOW TT TYPICAL FF FAST} $corner]
foreach lib [concat $::env(${lib_key}_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES)

# the registers behind the budgeted ports (host, line and fade_active)
proc budget_ports {ports} {
  set names {}
  foreach port $ports {
    if {[regexp {^(host_|line_|fade_)} [get_full_name $port]]} {
      lappend names $port
    }
  }
  return $names
}
# Keyed by the database's instance, since STA's names and the database's
# differ in the escapes of bus indices.
set port_registers [dict create]
foreach pin [concat [get_fanout -from [budget_ports [all_inputs]] -endpoints_only -flat] \
    [get_fanin -to [budget_ports [all_outputs]] -startpoints_only -flat]] {
  dict set port_registers [sta::sta_to_db_inst [$pin instance]] 1
}

# latest and earliest rising arrival at a clock pin
proc rise_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set result [dict create]
  foreach {side pick} {max max min min} {
    set iterator [$vertex path_iterator rise $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $result $side] || [tcl::mathfunc::$pick $time [dict get $result $side]] == $time} {
        dict set result $side $time
      }
    }
    $iterator finish
  }
  return $result
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [expr {$sum / [llength $values]}] $low $high [expr {$high - $low}]]
}

worst_slack -max
set lines [list "corner $corner, database $::env(CLOCK_ODB), extraction $::env(RCX_RULES)"]
lappend lines "arrivals in ps from the clock port; late = latest (setup side), early = earliest (hold side)"
lappend lines [format "%-5s %-5s %6s  %8s %8s %8s %8s  %8s %8s %8s %8s  %s" clock group count \
  "late" min max spread "early" min max spread "port offset from the flop mean (late, early)"]
foreach clock {clk pclk} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set db_pin [sta::sta_to_db_pin $pin]
    set inst [$db_pin getInst]
    if {[[$inst getMaster] isBlock]} {
      set group sram
    } elseif {[dict exists $port_registers $inst]} {
      set group port
    } else {
      set group flop
    }
    set times [rise_arrivals $pin]
    if {![dict exists $times max] || ![dict exists $times min]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    foreach name [list $group all] {
      dict lappend groups $name,max [dict get $times max]
      dict lappend groups $name,min [dict get $times min]
    }
  }
  if {![dict exists $groups flop,max]} {
    error "no flop on clock $clock"
  }
  lassign [stats [dict get $groups flop,max]] flop_late
  lassign [stats [dict get $groups flop,min]] flop_early
  foreach group {flop port sram all} {
    if {![dict exists $groups $group,max]} {
      continue
    }
    set late [stats [dict get $groups $group,max]]
    set early [stats [dict get $groups $group,min]]
    set offsets ""
    if {$group eq "port"} {
      set offsets [format "%+.1f..%+.1f, %+.1f..%+.1f" \
        [expr {[lindex $late 1] - $flop_late}] [expr {[lindex $late 2] - $flop_late}] \
        [expr {[lindex $early 1] - $flop_early}] [expr {[lindex $early 2] - $flop_early}]]
    }
    lappend lines [format "%-5s %-5s %6d  %8.1f %8.1f %8.1f %8.1f  %8.1f %8.1f %8.1f %8.1f  %s" \
      $clock $group [llength [dict get $groups $group,max]] {*}$late {*}$early $offsets]
  }
}
write_summary $::env(CLOCK_REPORT) $lines
puts [join $lines "\n"]
