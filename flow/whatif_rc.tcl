# Walpole-ARQ kit update what-if: the platform's RC against the updated RC
source flow/common.tcl

set parasitics $::env(WHATIF_PARASITICS)
if {[lsearch -exact {placement global_routing extraction} $parasitics] < 0} {
  error "WHATIF_PARASITICS is '$parasitics', expected placement, global_routing or extraction"
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set corner [setting WHATIF_CORNER SS]
if {$corner ni {SS FF}} {
  error "WHATIF_CORNER is '$corner', expected SS or FF"
}
set checks [dict get {SS {setup hold} FF {hold}} $corner]
set given_spef [setting WHATIF_SPEF ""]
set kept_spef [setting WHATIF_SPEF_KEEP ""]
set paths_table [setting WHATIF_PATHS ""]
set census [setting WHATIF_CENSUS ""]
set labels [setting WHATIF_RUNS "platform updated"]
if {$given_spef ne "" && ($parasitics ne "extraction" || [llength $labels] != 1)} {
  error "WHATIF_SPEF needs extraction and exactly one RC in WHATIF_RUNS"
}

set kit_dir $::env(KIT_UPDATE_DIR)
set inputs [list $::env(WHATIF_ODB) $::env(SET_RC_TCL) $kit_dir/setRC.tcl $kit_dir/rcx_patterns.rules]
if {$given_spef ne ""} {
  lappend inputs $given_spef
}
foreach path $inputs {
  if {![file readable $path]} {
    error "$path is missing"
  }
}

set report_dir [file dirname $::env(WHATIF_REPORT)]
if {![file isdirectory $report_dir] || ![file writable $report_dir]} {
  error "cannot write the report or the SPEF in $report_dir"
}

# one corner a process, as sign-off loads them
switch $corner {
  SS {
    set libraries $::env(SLOW_LIB_FILES)
  }
  FF {
    set libraries $::env(FAST_LIB_FILES)
  }
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(WHATIF_ODB)
if {$::env(WHATIF_CLOCK_TREE)} {
  set ::clock_tree_built 1
}

# clocks as built, recovery and gated-clock checks on
proc constrain {} {
  read_constraints $::env(SDC_FILE)
  if {$::env(WHATIF_CLOCK_TREE)} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# Extraction takes the cut resistances from the technology, in ohms, while
# setRC.tcl gives them in kohms for the estimates.
proc set_cut_resistances {rc_file} {
  set handle [open $rc_file]
  set text [read $handle]
  close $handle
  set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text]
  if {[llength $cuts] == 0} {
    error "$rc_file gives no via resistance"
  }
  foreach {line via kohms} $cuts {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "$rc_file names $via, which the technology lacks"
    }
    $layer setResistance [expr {$kohms * 1000.0}]
  }
}

# The clock tree builder escapes the slashes of the names it makes under a
# kept module, and a SPEF can name an object in one form only. We take the
# plain form, as the SPEF of sign-off does. The database is never written.
proc plain_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      set other [expr {[string match *dbInst* $object] ? [$block findInst $plain] : [$block findNet $plain]}]
      if {$other ne "NULL"} {
        error "[$object getName] and $plain are both in the database"
      }
      $object rename $plain
      incr renamed
    }
  }
  return $renamed
}

# Every name in the database is flat and some hold slashes, so the SPEF
# must not take the slash as its divider. The bar is one character too, so
# the header line is changed in place rather than the file written again.
proc flat_divider {spef} {
  set handle [open $spef r+]
  fconfigure $handle -translation binary
  set header [read $handle 4000]
  set at [string first "\n*DIVIDER /\n" $header]
  if {$at < 0} {
    close $handle
    error "$spef has no slash divider in its header"
  }
  seek $handle [expr {$at + [string length "\n*DIVIDER "]}]
  puts -nonewline $handle |
  close $handle
}

proc read_parasitics {spef} {
  set handle [open $spef]
  set header [read $handle 4000]
  close $handle
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
    error "$spef has no *DIVIDER in its header"
  }
  sta::set_path_divider $divider
  set failed [catch {read_spef $spef} message]
  sta::set_path_divider /
  if {$failed} {
    error "cannot read $spef: $message"
  }
}

# Fail on a routed net whose driver the timer holds no parasitics for.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> bare]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read report_parasitic_annotation"
  }
  set listed {}
  foreach line [split $text "\n"] {
    dict set listed [string map {\\ {}} [string trim $line]] 1
  }
  set routed 0
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr routed
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      if {[dict exists $listed [string map {\\ {}} [$term getName]]]} {
        lappend missing [$net getName]
        break
      }
    }
  }
  if {$routed == 0 || [llength $missing] > 0} {
    error "[llength $missing] of $routed routed nets have no parasitics in the timer, such as [lrange $missing 0 2]"
  }
  return [list $routed [expr {$bare + $partial}]]
}

# The placement estimate takes signal wires from set_wire_rc, which the kit
# update leaves alone. We scale its capacitance by the rise of the mean layer
# capacitance over the routing layers, so that placement shows the update too.
proc read_rc_file {rc_file} {
  set first [string range $::env(MIN_ROUTING_LAYER) 1 end]
  set last [string range $::env(MAX_ROUTING_LAYER) 1 end]
  set sum 0.0
  set count 0
  set handle [open $rc_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {set_layer_rc\s+-layer\s+M(\d+)\s.*-capacitance\s+(\S+)} $line -> layer capacitance]
        && $layer >= $first && $layer <= $last} {
      set sum [expr {$sum + $capacitance}]
      incr count
    }
    regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> resistance capacitance_signal
  }
  close $handle
  if {$count != $last - $first + 1 || ![info exists resistance]} {
    error "$rc_file lacks a layer of M$first to M$last or the signal wire RC"
  }
  return [list [expr {$sum / $count}] $resistance $capacitance_signal]
}

# Path classes
# A path is an SRAM read when it starts at a macro's output, and belongs to
# the bitmap scan when it starts or ends at a register of the window
# tracker's three scan stages, named as in the RTL.
set scan_stages {
  1 {group_any group_any_from_base group_first group_first_from_base}
  2 {scan_slot scan_group scan_low scan_leaf scan_leaf_live scan_leaf_aligned}
  3 {offer_reissue offer_slot offer_group offer_low}
}

proc find_macros {} {
  set macros {}
  foreach cell [get_cells -hierarchical *] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock]} {
      dict set macros [get_full_name $cell] [$master getName]
    }
  }
  if {[dict size $macros] == 0} {
    error "the database has no macro"
  }
  return $macros
}

# The flow leaves many cells of a unit in the top module, so the unit's
# registers are found by its instance name rather than by the module.
proc find_scan_registers {stages} {
  set trackers {}
  foreach module_inst [[ord::get_db_block] getModInsts] {
    if {[regexp {^arq_window_tracker(\$|$)} [[$module_inst getMaster] getName]]} {
      lappend trackers [$module_inst getHierarchicalName]
    }
  }
  if {[llength $trackers] != 1} {
    error "expected one instance of arq_window_tracker in the database, found [llength $trackers]"
  }
  set prefix [lindex $trackers 0]

  set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
  set found {}
  set counts {}
  dict for {stage names} $stages {
    set pattern "^[regsub -all {\W} $prefix {\\&}]/([join $names |])(\\\[|\\\$|$)"
    set count 0
    foreach name $registers {
      if {[regexp $pattern $name]} {
        dict set found $name $stage
        incr count
      }
    }
    if {$count == 0} {
      error "no register of scan stage $stage ([join $names {, }]) under $prefix"
    }
    lappend counts "stage $stage: $count"
  }
  return [list $found "$prefix, [join $counts {, }]"]
}

# Every failing endpoint's worst path, with its class flags and its cells.
proc failing_paths {label check macros scan_registers table_var cells_var} {
  upvar $table_var table $cells_var cells
  set side [dict get {setup max hold min} $check]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
                      -slack_max 0] {
    set slack [get_property $path_end slack]
    if {$slack >= 0} {
      continue
    }
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set flags {}
    if {[$start is_top_level_port]} {
      if {[sta::pin_direction $start] ne "output"} {
        lappend flags input_port
      }
    } else {
      set start_inst [get_full_name [$start instance]]
      if {[dict exists $macros $start_inst] && [sta::pin_direction $start] eq "output"} {
        lappend flags sram_read
      }
      if {[dict exists $scan_registers $start_inst]} {
        lappend flags scan_start
      }
    }
    if {[$end is_top_level_port]} {
      lappend flags output_port
    } elseif {[dict exists $scan_registers [get_full_name [$end instance]]]} {
      lappend flags scan_end
    }

    set on_path {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst_name [get_full_name [$pin instance]]
      if {[dict exists $macros $inst_name] || [dict exists $on_path $inst_name]} {
        continue
      }
      dict set on_path $inst_name 1
      if {![dict exists $cells $inst_name]} {
        dict set cells $inst_name [get_property [$pin instance] ref_name]
      }
    }
    if {[llength $flags] == 0} {
      set flags -
    }
    lappend table [join [list path $label $::corner $check [format %.2f $slack] [join $flags ,] $start_name $end_name \
      [join [dict keys $on_path] " "]] "\t"]
  }
}

# Worst slack of each class, failing or not, so that a class with margin
# left shows how much.
proc class_worst {label check macros scan_registers table_var} {
  upvar $table_var table
  set side [dict get {setup max hold min} $check]
  set macro_cells {}
  set scan_cells {}
  foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {[dict exists $macros $name]} {
      lappend macro_cells $cell
    } elseif {[dict exists $scan_registers $name]} {
      lappend scan_cells $cell
    }
  }
  set searches [list \
    "SRAM read" [list -from [get_pins -of_objects $macro_cells -filter "direction == output"]] \
    "bitmap scan" [list -from $scan_cells] \
    "bitmap scan" [list -to $scan_cells] \
    port [list -from [all_inputs -no_clocks]] \
    port [list -to [all_outputs]]]
  set worst {}
  foreach {class arguments} $searches {
    foreach path_end [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
      }
    }
  }
  foreach class {"SRAM read" "bitmap scan" port} {
    if {![dict exists $worst $class]} {
      error "no $check path of class $class"
    }
    lappend table [join [list worst $label $::corner $check $class [format %.2f [dict get $worst $class]]] "\t"]
  }
}

lassign [read_rc_file $::env(SET_RC_TCL)] platform_mean signal_resistance signal_capacitance
lassign [read_rc_file $kit_dir/setRC.tcl] updated_mean
set runs [list \
  platform $::env(SET_RC_TCL) $::env(PLATFORM_DIR)/rcx_patterns.rules 1.0 \
  updated $kit_dir/setRC.tcl $kit_dir/rcx_patterns.rules [expr {$updated_mean / $platform_mean}]]

if {$parasitics ne "extraction"} {
  constrain
}

# Global routes are not kept in the database, so we route once here with the
# flow's layers. Extraction of a database without wires would time bare pins.
if {$parasitics eq "global_routing" && ![grt::have_routes]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100
  set routed_here 1
}
set summary [list "database $::env(WHATIF_ODB)" "parasitics $parasitics" "corner $corner" ""]
set notes {}
if {$parasitics eq "extraction"} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
      break
    }
  }
  if {$routed == 0} {
    error "$::env(WHATIF_ODB) has no routed wires to extract"
  }
  lappend notes "[plain_names] instance and net names taken without escaped slashes"
  define_process_corner -ext_model_index 0 X
}
if {[info exists routed_here]} {
  set summary [linsert $summary 2 "global routes made by this run, the database had none"]
}

# master census for the banned-cell count
if {$census ne ""} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict incr masters "[$master getName]\t[$master getType]"
  }
  set lines [list "# masters of $::env(WHATIF_ODB), written by flow/whatif_rc.tcl"]
  dict for {master count} $masters {
    lappend lines "$master\t$count"
  }
  write_summary $census $lines
}

lappend summary [format "%-9s %-6s %10s %12s %8s %9s %s" rc check wns_ps tns_ps failing endpoints signal_wire_scale]
set endpoints {}
set table {}
foreach {label rc_file rules scale} $runs {
  if {[lsearch -exact $labels $label] < 0} {
    continue
  }
  set start [clock seconds]
  source $rc_file
  set_wire_rc -clock -layer M5
  if {$parasitics eq "placement"} {
    set_wire_rc -signal -resistance $signal_resistance -capacitance [expr {$signal_capacitance * $scale}]
  }

  switch $parasitics {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    extraction {
      if {$given_spef ne ""} {
        set spef $given_spef
        lappend notes "$label RC: parasitics read from $spef"
      } else {
        set_cut_resistances $rc_file
        extract_parasitics -ext_model_file $rules

        # The timer sees extracted parasitics only through a SPEF. We read it
        # ahead of the constraints, so that at_mean_arrival measures the tree
        # with its wires.
        set spef [expr {$kept_spef ne "" ? $kept_spef : "$report_dir/whatif_rc_$label.spef"}]
        file delete $spef
        if {[catch {write_spef $spef} message] || ![file exists $spef] || [file size $spef] == 0} {
          file delete $spef
          error "cannot write $spef $message"
        }
        flat_divider $spef
        lappend notes "$label RC: extracted with $rules"
      }
      set failed [catch {read_parasitics $spef} message]
      if {$given_spef eq "" && $kept_spef eq ""} {
        file delete $spef
      }
      if {$failed} {
        error $message
      }
      if {![info exists constrained]} {
        constrain
        set constrained 1
      }
      lassign [check_annotation] routed_nets unannotated
      lappend notes "$label RC: $routed_nets routed nets annotated, $unannotated drivers of unwired nets without parasitics"
    }
  }

  foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    foreach {name value} [list WNS $wns TNS $tns] {
      if {[catch {expr {abs($value) < 1e6}} finite] || !$finite} {
        error "$label RC gives a $check $name of '$value' ps"
      }
    }
    set failing [sta::endpoint_violation_count $side]
    set scale_text "-"
    if {$parasitics eq "placement"} {
      set scale_text [format %.4f $scale]
    }
    lappend summary [format "%-9s %-6s %10.1f %12.1f %8d %9d %s" $label $check $wns $tns $failing \
      [sta::endpoint_count] $scale_text]
    lappend table [join [list check $label $corner $check [format %.2f $wns] [format %.2f $tns] $failing \
      [sta::endpoint_count]] "\t"]
  }

  lappend endpoints "" "worst endpoints, $label RC" [format "%8s  %-60s %s" slack_ps endpoint startpoint]
  set worst {}
  foreach path_end [find_timing_paths -path_delay [dict get {setup max hold min} [lindex $checks 0]] \
                      -group_path_count 10 -endpoint_path_count 1] {
    lappend worst [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] \
      [get_full_name [get_property $path_end startpoint]]]
  }
  foreach item [lrange [lsort -real -index 0 $worst] 0 9] {
    lappend endpoints [format "%8.1f  %-60s %s" {*}$item]
  }

  if {$paths_table ne ""} {
    if {![info exists macros]} {
      set macros [find_macros]
      lassign [find_scan_registers $scan_stages] scan_registers scan_note
      lappend notes "scan registers in $scan_note" "[dict size $macros] macros"
      set cells {}
    }
    foreach check $checks {
      failing_paths $label $check $macros $scan_registers table cells
      class_worst $label $check $macros $scan_registers table
    }
  }
  lappend notes [format "%s RC took %d s" $label [expr {[clock seconds] - $start}]]
}

if {$paths_table ne ""} {
  set lines [list "# failing paths of $::env(WHATIF_ODB) at $corner, written by flow/whatif_rc.tcl"]
  lappend lines {*}$table
  dict for {inst_name master} $cells {
    lappend lines "cell\t$inst_name\t$master"
  }
  write_summary $paths_table $lines
}

set lines [concat $summary "" $notes $endpoints]
write_summary $::env(WHATIF_REPORT) $lines
puts [join $lines "\n"]
