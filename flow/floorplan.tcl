source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/check_place.tcl

read_libraries
read_verilog $::env(ALIC_NETLIST)
link_design alic
read_sdc $::env(ALIC_SDC)
set_parasitics

# outline
lassign $core_size core_width core_height
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# macros
proc find_macro {master pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [plain_name [$inst getName]]]} {
      return $inst
    }
  }
  error "no $master instance matches $pattern"
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

proc on_sites {x} {
  return [expr {$::core_x0 + ceil(($x - $::core_x0) / $::site_width - 1e-6) * $::site_width}]
}

proc on_rows {y} {
  return [expr {$::core_y0 + floor(($y - $::core_y0) / $::macro_pitch_y + 1e-6) * $::macro_pitch_y}]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# capture memories: back-to-back pairs along the south edge.
# each channel between a pair has the A and B memories of one receive channel facing it.
lassign [macro_size fakeram_256x64] capture_width capture_height
set capture_insts {}
foreach channel {0 1 2 3} {
  lappend capture_insts [find_macro fakeram_256x64 *u_cap/u_ram_a$channel/*] \
    [find_macro fakeram_256x64 *u_cap/u_ram_b$channel/*]
}
# back-to-back memories keep four sites apart, since their M4 obstructions reach the edges
set capture_step [expr {ceil($capture_width / $site_width) * $site_width + 4 * $site_width}]
set channel_width [expr {max($capture_channel_width, $min_tap_row + 2 * $macro_row_halo)}]
set capture_top [expr {$core_y0 + $capture_height}]
if {$capture_arrangement eq "stacked"} {
  # three pairs from the west corner, and the fourth pair stacked at the east edge in R0, both pin edges facing
  # west into one channel
  set channel_width [expr {ceil($channel_width / $site_width) * $site_width}]
  set pairs 3
  set x [on_sites $core_x0]
} else {
  # a row flush east
  set pairs 4
  set row_width [expr {8 * $capture_step + 4 * $channel_width}]
  if {$core_width - $row_width < $min_tap_row + $macro_row_halo} {
    # no room for rows west of the memories: spread the spare width over the channels
    set channel_width [expr {($core_width - 8 * $capture_step) / 4.0}]
  }
  set channel_width [expr {floor($channel_width / $site_width) * $site_width}]
  set row_width [expr {8 * $capture_step + 4 * $channel_width}]
  set x [on_sites [expr {$core_x1 - $row_width - $site_width + 1e-6}]]
}
set capture_west $x
set channels {}
foreach {a b} [lrange $capture_insts 0 [expr {2 * $pairs - 1}]] {
  put_macro $a $x $core_y0 MY
  set x [expr {$x + $capture_step}]
  lappend channels [list $x $core_y0 [expr {$x + $channel_width}] $capture_top]
  set x [expr {$x + $channel_width}]
  put_macro $b $x $core_y0 R0
  set x [expr {$x + $capture_step}]
}
if {$capture_arrangement eq "stacked"} {
  set stack_x [expr {$core_x0 + floor(($core_x1 - $capture_width - $core_x0) / $site_width + 1e-6) * $site_width}]
  set stack_y [on_rows [expr {$capture_top + 2 * $macro_row_halo + $macro_pitch_y - 1e-6}]]
  put_macro [lindex $capture_insts 6] $stack_x $core_y0 R0
  put_macro [lindex $capture_insts 7] $stack_x $stack_y R0
  lappend channels [list [expr {$stack_x - $channel_width}] $core_y0 $stack_x [expr {$stack_y + $capture_height}]]
}

# fifo memories: stacked at the east side of the transmit band, pins facing east
lassign [macro_size fakeregfile_64x64] fifo_width fifo_height
set fifo_x [on_sites [expr {$core_x0 + $tx_band_width}]]
set fifo_y [expr {max(($core_y0 + $core_y1) / 2.0 - $fifo_height, $capture_top + 4 * $macro_row_halo)}]
set fifo_y [on_rows [expr {$fifo_y + $macro_pitch_y - 1e-6}]]
put_macro [find_macro fakeregfile_64x64 *u_fifo/u_ram_lo/*] $fifo_x $fifo_y MY
put_macro [find_macro fakeregfile_64x64 *u_fifo/u_ram_hi/*] $fifo_x \
  [on_rows [expr {$fifo_y + $fifo_height + 2 * $macro_row_halo + $macro_pitch_y}]] MY
set band_east [expr {$fifo_x + $fifo_width}]

# weight memories: flush north, either side of the receive column, pins facing the column
lassign [macro_size fakeram7_64x256] weight_width weight_height
set filter_width [expr {$core_x1 - $band_east}]
set column_width [expr {max(2 * $min_tap_row, $filter_width / 5.0)}]
set column_x0 [expr {$band_east + ($filter_width - $column_width) / 2.0}]
set column_x1 [expr {$column_x0 + $column_width}]
if {$capture_arrangement eq "stacked"} {
  # the east weight memory keeps clear of the stacked pair's channel
  set column_x1 [expr {min($column_x1, $stack_x - $channel_width - $weight_width)}]
  set column_x1 [expr {$core_x0 + floor(($column_x1 - $core_x0) / $site_width + 1e-6) * $site_width}]
}
set weight_y [on_rows [expr {$core_y1 - $weight_height}]]
set weight_west [on_sites [expr {$column_x0 - $weight_width}]]
set weight_east [on_sites $column_x1]
if {$weight_arrangement eq "pair"} {
  put_macro [find_macro fakeram7_64x256 *u_wmem/u_ram_re/*] $weight_west $weight_y MY
  put_macro [find_macro fakeram7_64x256 *u_wmem/u_ram_im/*] $weight_east $weight_y R0
} else {
  # one macro on the whole word at one of the two places, its pin edge facing the column; the other place is
  # left to standard cells
  set merged [find_macro fakeram7_64x256 *u_wmem/*u_ram/*]
  if {$weight_arrangement eq "merged_west"} {
    put_macro $merged $weight_west $weight_y MY
    set freed [list $weight_east $weight_y]
  } elseif {$weight_arrangement eq "merged_east"} {
    put_macro $merged $weight_east $weight_y R0
    set freed [list $weight_west $weight_y]
  } else {
    error "weight_arrangement is pair, merged_west or merged_east, not $weight_arrangement"
  }
  lassign [$merged getLocation] merged_x merged_y
  puts [format "weight memory %s at %.3f %.3f um, the other weight place at %.3f %.3f um left to standard cells" \
    $weight_arrangement [ord::dbu_to_microns $merged_x] [ord::dbu_to_microns $merged_y] {*}$freed]
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# channel mouths: keep the global placer out of the capture channels, so that the hold buffers of
# the memory inputs find room there later
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# pins
set north_pins [concat [get_ports {rx_*}] [get_ports {out_*}] [get_ports clk_dp]]
set_io_pin_constraint -pin_names $north_pins -region top:[format %.3f-%.3f $column_x0 $column_x1]
set west_pins [concat [get_ports {tx_*}] [get_ports clk_tx]]
set_io_pin_constraint -pin_names $west_pins \
  -region left:[format %.3f-%.3f $fifo_y [expr {$fifo_y + 2 * $fifo_height + 2 * $macro_row_halo}]]
set south_pins [concat [get_ports {ring_*}] [get_ports {scan_*}] [get_ports {rst_*}] [get_ports test_mode] \
  [get_ports {occ_*}] [get_ports clk_ring]]
set south_end [expr {$capture_west + 3 * $capture_step + 2 * $channel_width}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[format %.3f-%.3f $core_x0 $south_end]
# A speed grade keeps the pins of the release that it derives from: a generated file places each pin where that
# release has it, inside the same regions. The pin placer places them otherwise.
if {[info exists ::env(ALIC_PINS)]} {
  source $::env(ALIC_PINS)
} else {
  place_pins -hor_layers $pin_layer_we -ver_layers $pin_layer_ns -corner_avoidance 2 -min_distance 0.4
}

# scan flops
source [file dirname [info script]]/scan_swap.tcl

save_checkpoint
