# the LEF abstract without its M8 obstruction, so the SoC could route over the block's mesh
[[fault]]
name = "views_lef_obstruction"
build = "make -o build/layout/7_eco.odb THREADS=2 lef && sed -i '/^ *LAYER M8 ;$/,+1d' build/views/alic.lef"
command = "make -o build/layout/7_eco.odb -o build/layout/7_eco.def THREADS=2 views-check-lef"
says = "FAIL lef/obstructions"
needs = ["build/layout/7_eco.odb", "build/layout/7_eco.def"]
release = true
