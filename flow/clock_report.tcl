# Walpole-ARQ clock figures of a routed database at one corner: insertion
# (the mean clock arrival at the registers) and its spread over flops, port
# registers, SRAMs and all registers, for clk and pclk.
#
# One corner a process, as sign-off loads them: with several corners in one
# session a clock's latency can mix them. The database is extracted with
# RCX_RULES, as the hand-off views are, and timed without the constraints'
# derates. It fails where a register's
# clock pin has no arrival, rather than leaving the pin out.
source flow/common.tcl

set corner $::env(CLOCK_CORNER)
set lib_key [dict get {SS SLOW TT TYPICAL FF FAST} $corner]
foreach lib [concat $::env(${lib_key}_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_timing_derate
# The timer reads no parasitics from the extraction itself: write them out and
# read them back.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(CLOCK_REPORT).spef
write_spef $spef
read_spef $spef
file delete $spef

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

# latest and earliest rising arrival at a clock pin; without derates they
# part only where paths of different slews meet
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  array set result {}
  foreach side {max min} {
    set iterator [$vertex path_iterator rise $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      lappend result($side) [expr {[$path arrival] * 1e12}]
    }
    $iterator finish
  }
  if {![info exists result(max)] || ![info exists result(min)]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [list [tcl::mathfunc::max {*}$result(max)] [tcl::mathfunc::min {*}$result(min)]]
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
set lines [list "corner $corner, database $::env(CLOCK_ODB), extraction $::env(RCX_RULES), no derates"]
lappend lines "rising clock arrivals in ps from the clock port: latest (setup side) and earliest (hold side)"
lappend lines [format "%-5s %-5s %6s  %-6s %8s %8s %8s %8s  %s" clock group count side mean min max spread \
  "port registers from the flop mean"]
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
    lassign [rise_arrival $pin] late early
    foreach name [list $group all] {
      dict lappend groups $name,late $late
      dict lappend groups $name,early $early
    }
  }
  if {![dict exists $groups flop,late]} {
    error "no flop on clock $clock"
  }
  foreach group {flop port sram all} {
    foreach side {late early} {
      if {![dict exists $groups $group,$side]} {
        continue
      }
      set figures [stats [dict get $groups $group,$side]]
      set offsets ""
      if {$group eq "port"} {
        set flop_mean [lindex [stats [dict get $groups flop,$side]] 0]
        set offsets [format "%+.1f to %+.1f" [expr {[lindex $figures 1] - $flop_mean}] \
          [expr {[lindex $figures 2] - $flop_mean}]]
      }
      lappend lines [format "%-5s %-5s %6d  %-6s %8.1f %8.1f %8.1f %8.1f  %s" \
        $clock $group [llength [dict get $groups $group,$side]] $side {*}$figures $offsets]
    }
  }
}
write_summary $::env(CLOCK_REPORT) $lines
puts [join $lines "\n"]
