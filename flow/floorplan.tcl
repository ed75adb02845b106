# Walpole-ARQ floorplan: outline, macros, pins, taps, reserved M7 tracks, grid, scan swap
source flow/common.tcl

read_physical_views
read_libraries
read_verilog $::env(SYNTH_DIR)/$design.v
link_design $design
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set out_dir $::env(FLOORPLAN_DIR)

# cell and macro areas
# Flops are counted at the size of the scan flops that replace them below.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {[dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The outline went to the chip's top level with the pin order at RTL freeze,
# so it is a fixed setting now. It was drawn 1.5 times as high as wide at
# 52% starting utilization of the frozen netlist.
lassign $::env(DIE_AREA) - - die_width die_height
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_height [expr {$core_top - $core_bottom}]
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
puts [format "outline %.3f x %.3f um, cells %.0f um2, macros %.0f um2" \
  $die_width $die_height $cell_area $macro_area]

# macros
# The transmit buffer takes the north half and the receive buffer the south
# half. In each half eight banks stand in two rows of four as facing pairs
# around two channels: the left bank is mirrored (MY) so that its pins, all
# on one edge, face the right bank's pins across the channel. The descriptor
# macros sit at the east ends of the rows, mirrored so that their pins face
# the east strip that reads and writes them.
proc macros_of {buffer master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $master_name && [unit_of [$inst getName]] eq $buffer} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set bank_master [$db findMaster fakeram7_256x256]
set descriptor_master [$db findMaster fakeram7_256x32]
set bank_width [dbu_um [$bank_master getWidth]]
set bank_height [dbu_um [$bank_master getHeight]]
set desc_width [dbu_um [$descriptor_master getWidth]]
set desc_height [dbu_um [$descriptor_master getHeight]]
set halo $::env(MACRO_HALO_UM)
set channel $::env(CHANNEL_WIDTH_UM)
set gap [expr {2 * $halo}]

# Macro origins snap to 2.16 um in y (rows and M4 tracks) and 0.192 um in x
# (M5 tracks and the reserved M7 pattern).
proc snap {value step} {
  return [expr {$step * round($value / $step)}]
}

# The east strip gets three quarters of the spare width: it holds the window
# and receive trackers, the arbiter, the control builder and the checker,
# about three times the cells of the segmenter and deliver unit in the west.
set array_width [expr {4 * $bank_width + 2 * $channel + $gap + $gap + $desc_width}]
set spare_width [expr {$core_right - $core_left - $array_width}]
set array_left [snap [expr {$core_left + 0.25 * $spare_width}] 0.192]
set spare_height [expr {$core_height - 4 * $bank_height - 2 * $gap}]
set rx_bottom [expr {$core_bottom + 0.4 * $spare_height}]
set tx_bottom [expr {$rx_bottom + 2 * $bank_height + $gap + 0.4 * $spare_height}]

set pair_width [expr {2 * $bank_width + $channel}]
set bank_x {}
foreach pair {0 1} {
  set left [expr {$array_left + $pair * ($pair_width + $gap)}]
  lappend bank_x [list $left MY] [list [expr {$left + $bank_width + $channel}] R0]
}
set desc_x [expr {$array_left + 2 * $pair_width + 2 * $gap}]

foreach {buffer bottom} [list u_tx_buffer $tx_bottom u_rx_buffer $rx_bottom] {
  set banks [macros_of $buffer fakeram7_256x256]
  set descriptors [macros_of $buffer fakeram7_256x32]
  if {[llength $banks] != 8 || [llength $descriptors] != 2} {
    error "$buffer has [llength $banks] banks and [llength $descriptors] descriptor macros, the floorplan is drawn for 8 and 2"
  }
  # channel c holds banks 4c to 4c+3, two on each side
  foreach name $banks index {0 1 2 3 4 5 6 7} {
    set channel_index [expr {$index / 4}]
    set row [expr {($index / 2) % 2}]
    set side [expr {$index % 2}]
    lassign [lindex $bank_x [expr {2 * $channel_index + $side}]] x orient
    set y [expr {$bottom + $row * ($bank_height + $gap)}]
    place_macro -macro_name $name -location [list [snap $x 0.192] [snap $y 2.16]] -orientation $orient
  }
  foreach name $descriptors row {0 1} {
    set y [expr {$bottom + $row * ($bank_height + $gap) + ($bank_height - $desc_height) / 2}]
    place_macro -macro_name $name -location [list [snap $desc_x 0.192] [snap $y 2.16]] -orientation MY
  }
}

# pins
# Host pins take the west edge and line pins the east edge, transmit in the
# north half and receive in the south half. Everything else is on the south
# edge. Pins sit on every k-th track of their layer, evenly spread.
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

proc place_pin_row {pins edge from to} {
  global die_width die_height
  set count [llength $pins]
  if {$edge eq "west" || $edge eq "east"} {
    set layer M4
    set track_offset 0.012
    set track_pitch 0.048
    set size {0.240 0.024}
  } else {
    set layer M5
    set track_offset 0.012
    set track_pitch 0.048
    set size {0.024 0.240}
  }
  set step [expr {$track_pitch * floor(($to - $from) / $count / $track_pitch)}]
  if {$step < $track_pitch} {
    error "[llength $pins] pins do not fit between $from and $to on the $edge edge"
  }
  set start [expr {$track_offset + $track_pitch * ceil(($from - $track_offset) / $track_pitch)}]
  foreach pin $pins {
    switch $edge {
      west  { set location [list 0 $start] }
      east  { set location [list $die_width $start] }
      south { set location [list $start 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set start [expr {$start + $step}]
  }
}

set middle [expr {$die_height / 2}]
set south_edge [expr {$core_bottom + 0.4 * $spare_height}]
place_pin_row [ports_matching {host_tx_tvalid host_tx_tready host_tx_tlast host_tx_tkeep* host_tx_tdata*}] \
  west [expr {$middle + 2}] [expr {$core_top - 2}]
place_pin_row [ports_matching {host_rx_tvalid host_rx_tready host_rx_tlast host_rx_tuser host_rx_tkeep* host_rx_tdata*}] \
  west $south_edge [expr {$middle - 2}]
place_pin_row [ports_matching {line_tx_valid line_tx_ready line_tx_last line_tx_data*}] \
  east [expr {$middle + 2}] [expr {$core_top - 2}]
place_pin_row [ports_matching {line_rx_valid line_rx_ready line_rx_last line_rx_data*}] \
  east $south_edge [expr {$middle - 2}]
place_pin_row [ports_matching {scan_in* scan_en test_mode rst_n clk pclk presetn apb_* scan_out* fade_active}] \
  south [expr {$core_left + 2}] [expr {$core_right - 2}]

# taps, with rows cut around the macros
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# The grid keeps its M7 via pads between the reserved M7 tracks.
set m7 [[$db getTech] findLayer M7]
set m7_offset 0.016
set m7_pitch 0.064
set reserved_pitch [expr {$::env(M7_RESERVED_EVERY) * $m7_pitch}]
source flow/pdn.tcl

# reserved M7 tracks
# Every third M7 track over the whole die belongs to the chip's buses. A
# routing obstruction of wire width on each keeps signal and supply wires off it.
set half_width [expr {[dbu_um [$m7 getWidth]] / 2}]
set reserved 0
for {set x $m7_offset} {$x < $die_width} {set x [expr {$x + $reserved_pitch}]} {
  odb::dbObstruction_create $block $m7 [um [expr {$x - $half_width}]] 0 \
    [um [expr {$x + $half_width}]] [um $die_height]
  incr reserved
}
puts "reserved $reserved M7 tracks"
source flow/scan_swap.tcl

# reports
set report {}
lappend report [format "die_um %.3f %.3f" $die_width $die_height]
lappend report [format "core_um %.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
lappend report [format "cell_area_um2 %.1f" $cell_area]
lappend report [format "macro_area_um2 %.1f" $macro_area]
lappend report [format "utilization_pct %.2f" \
  [expr {100 * ($cell_area + $macro_area) / (($core_right - $core_left) * $core_height)}]]
lappend report "reserved_m7_tracks $reserved"
write_summary $out_dir/summary.txt $report

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
