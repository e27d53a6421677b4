# the LEF abstract without its M8 obstruction, so the SoC could route over the block's mesh
[[fault]]
name = "views_lef_obstruction"
build = "make -o $final.odb VIEW_DB=$final RELEASE=$release THREADS=2 lef && sed -i '/^ *LAYER M8 ;$/,+1d' build/views/alic.lef"
command = "make -o $final.odb -o $final.def VIEW_DB=$final RELEASE=$release THREADS=2 views-check-lef"
says = "FAIL lef/obstructions"
needs = ["$final.odb", "$final.def"]
release = true

# the shift view at TT with scan_out[3] leaving 100 ps late, so the SoC would time the chain's last stage wrongly
[[fault]]
name = "views_shift_scan_out"
build = "make -o $final.odb -o $final.def VIEW_DB=$final RELEASE=$release THREADS=2 build/views/alic_shift_TT.lib && python3 tests/faults/late_scan_out.py build/views/alic_shift_TT.lib"
command = "make -o $final.odb -o $final.def VIEW_DB=$final RELEASE=$release THREADS=2 views-check-typical"
says = "FAIL liberty/shift/TT/budgets/scan_out*/setup"
needs = ["$final.odb", "$final.def", "$final.v"]
release = true
