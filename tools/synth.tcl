set platform /opt/orfs/flow/platforms/asap7
if {[info exists env(PLATFORM_DIR)]} {
  set platform $env(PLATFORM_DIR)
}
set lib_dir $platform/lib/NLDM
set file_list rtl/alic.f
if {[info exists env(ALIC_FILELIST)]} {
  set file_list $env(ALIC_FILELIST)
}
set out_dir build/synth
if {[info exists env(ALIC_SYNTH_DIR)]} {
  set out_dir $env(ALIC_SYNTH_DIR)
}
file mkdir $out_dir

set_thread_count [expr {[info exists env(ALIC_THREADS)] ? $env(ALIC_THREADS) : 4}]

# slow corner, RVT first so that it sets the flops and the units
foreach vt {R L SL} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# the platform's barred cells, latches, and the flops that have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}

# flops stay RVT, LVT and SLVT only where a path needs them
set_dont_use {DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL}

set sources {}
set includes {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  regsub {(//|#).*$} $line {} line
  foreach word $line {
    if {[string match +incdir+* $word]} {
      lappend includes {*}[lrange [split $word +] 2 end]
    } else {
      lappend sources $word
    }
  }
}
close $list_file
set options {}
foreach dir $includes {
  if {$dir ne ""} {
    lappend options -include $dir
  }
}
# the size study synthesizes other array widths
if {[info exists env(ALIC_TAPS)]} {
  lappend options -parameter TAPS=$env(ALIC_TAPS)
}
read_rtl -top alic {*}$options $sources

# registers pair by name with the RTL for the sign-off comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

set sdc constraints/alic_func.sdc
if {[info exists env(ALIC_SDC)]} {
  set sdc $env(ALIC_SDC)
}
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc

synthesize -effort medium -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_wns -max > $out_dir/wns.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/alic.v
