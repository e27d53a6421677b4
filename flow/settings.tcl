set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

set threads [expr {[info exists ::env(ALIC_THREADS)] ? $::env(ALIC_THREADS) : 4}]
set_thread_count $threads

# libraries
set flavors {R L SL}
set macro_masters {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64}

set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach flavor $flavors {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lef_files $lef_dir/$master.lef
}

proc corner_libraries {corner} {
  set files {}
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_211120.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  # the memories have a typical view only, read at both corners
  foreach master $::macro_masters {
    lappend files $::lib_dir/$master.lib
  }
  return $files
}

proc read_libraries {} {
  foreach file $::lef_files {
    read_lef $file
  }
  define_corners ss ff
  foreach corner {ss ff} {
    foreach file [corner_libraries [string toupper $corner]] {
      read_liberty -corner $corner $file
    }
  }
}

# cells kept out of synthesis and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
# A memory clock gate takes the place of a leaf buffer. The ICGx2 of the RTL was 45 ps slower than that buffer
# at SS, and an ICGx5 is within about 20 ps.
set memory_gate_cell ICGx5_ASAP7_75t_SL

# floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set utilization 0.52
set aspect_ratio 1.5
set core_margin 2.16
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 1.08
# macros stand on multiples of the row height and the M4 track pitch, so that their pins meet tracks
set macro_pitch_y 2.16

# the outline frozen at RTL freeze, as scripts/outline.py gives it for that netlist (core width
# and height in um); ALIC_CORE overrides it for trials, below
set core_size {215.460 143.640}

# rows beside a macro shorter than this get no tap cell
set min_tap_row 14.0
set tx_band_width 20.0
set capture_channel_width 15.12
# capture memories in one row along the south edge, or three pairs there and the fourth stacked at the east edge
set capture_arrangement row
# weight memories: a pair either side of the receive column, or one macro on the whole word at the west
# (merged_west) or east (merged_east) place
set weight_arrangement pair

# scan: registers kept off the chains are the clock controllers' own control registers, which run on
# the ungated PLL clock in every mode, and the reset synchronizers
set scan_excluded {u_occ_dp/* u_occ_tx/* *u_rst_dp/* *u_rst_tx/* *u_rst_ring/* *reset_sync*}
set scan_chain_count 8

# pins
set pin_layer_ns M5
set pin_layer_we M4

# power grid
set strap_pitch 5.4
set mesh_pitch 21.6
set mesh_width 1.6
# M5 strap pitch over the FIFO register files, for each net
set fifo_strap_pitch 1.2

# placement
# denser than the platform's 0.60, because with the correlation fence where the unit wants to be this gave
# shorter wires, more slack and fewer hold buffers, with global routing as clean
set place_density 0.70
# the correlation fence clipped to rows, where at least twice its group's area is free
set fence_on_rows 0
# the fence's search starts at the group's centroid after the first placement, or at this centre in um
set fence_centre {}
# input port buffers put back at their pins before legalization
set port_buffers_at_pins 0

# routing
set signal_layers M2-M7
set clock_layers M5-M7
set top_signal_layer M7
set routing_adjustment 0.25

# parasitics
proc set_parasitics {} {
  source $::platform/setRC.tcl
  # clock nets run on M5 and above, so the platform's clock estimate is far too resistive
  set_wire_rc -clock -layer M5
  # the mesh layers have no resistance in the platform
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# timing repair
set setup_margin 0.0
set hold_margin 10
# fillers only: decap cells placed after routing can break spacing to the wires
set fill_cells {}
foreach flavor $flavors {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# An outline variant (ALIC_OUTLINE) is a settings file of its own that overrides the outline, floorplan and
# placement settings above. The floorplan and scan check reads the same file.
if {[info exists ::env(ALIC_OUTLINE)]} {
  source $::env(ALIC_OUTLINE)
}
if {[info exists ::env(ALIC_CORE)]} {
  set core_size $::env(ALIC_CORE)
}

# instance names, whatever separator synthesis used between levels
proc plain_name {name} {
  return [string map {\\ "" . /} $name]
}

# the clock pins of the memories that are connected
proc memory_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin {clk rclk wclk} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc find_instance {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name [$inst getName]]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

# checkpoints
# The flow repairs against its own constraints, which hold every mode's paths at once. After the tree the port
# delays count from the mean clock arrival, so the constraints are read once the tree's delays can be estimated.
set flow_sdc [expr {[info exists ::env(ALIC_SDC)] ? $::env(ALIC_SDC) : "constraints/alic_flow.sdc"}]

proc load_checkpoint {{clocks ideal}} {
  read_libraries
  read_db $::env(ALIC_IN)
  set_parasitics
  set_dont_use $::dont_use_cells
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
  }
  read_sdc $::flow_sdc
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
}

proc save_checkpoint {} {
  write_db $::env(ALIC_OUT).odb
  write_def $::env(ALIC_OUT).def
}

proc report_file {name} {
  set folder [expr {[info exists ::env(ALIC_REPORTS)] ? $::env(ALIC_REPORTS) : [file dirname $::env(ALIC_OUT)]}]
  file mkdir $folder
  return $folder/$name
}
