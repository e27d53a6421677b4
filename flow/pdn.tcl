source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/check_place.tcl
load_checkpoint

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid and the mesh that the SoC grid joins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
# M6 and M8 both run east to west, so the M8 straps lie in the gaps between M6 pairs and M7 straps under
# the M9 straps join the two. M7 is kept to 0.544 um, because the rule deck allows no M7 wider than 0.64 um
# and a bare stack from M6 to M9 would leave pads as wide as the M9 strap. The three run at half the mesh
# pitch, because at the full pitch the FIFO macros saw 3.4% of drop.
set stack_width 0.544
set top_pitch [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $stack_width -spacing [expr {2 * $mesh_width - $stack_width}] \
  -pitch $top_pitch -offset 5.4
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 3.8 -pitch $top_pitch -offset 1.9
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_width -pitch $top_pitch -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the via arrays are spread to the spacing that the rule deck asks for (45 nm on V6), wider than the LEF's
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# capture and weight memories: the core straps on M5 and M6 run over them and reach their M4 rails
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} -orient {R0 MY} \
  -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# FIFO register files
# Each draws about 6.5 mW over 234 um2, at least four times the density of the other memories. With the core
# straps alone, two M5 straps of a net cross one and meet its M4 rails 2 to 3 um from the middle, where the
# drop analysis draws the current, and that gave the worst drop of the block. Their own grid lays M5 straps
# across the whole array and a pair of M7 stacks over its middle, tied to the core M6 and M8 straps. It has no
# halo, so that the core M7 stacks beside the macro stay whole.
set fifo_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_64x64] getWidth]]
set strap_pair [expr {2 * 0.12 + 0.072}]
set fifo_straps [expr {int(($fifo_width - $strap_pair) / $fifo_strap_pitch) + 1}]
set fifo_margin [expr {($fifo_width - ($fifo_straps - 1) * $fifo_strap_pitch - $strap_pair) / 2}]
define_pdn_grid -name fifo -voltage_domains CORE -macro -cells fakeregfile_64x64 -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid fifo -layer M5 -width 0.12 -spacing 0.072 -pitch $fifo_strap_pitch -offset [expr {$fifo_margin + 0.06}]
add_pdn_stripe -grid fifo -layer M7 -width $stack_width -spacing $stack_width -pitch $fifo_width \
  -offset [expr {$fifo_width / 2 - $stack_width}]
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}
add_pdn_connect -grid fifo -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid fifo -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint
