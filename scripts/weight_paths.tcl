source [file dirname [info script]]/timing_session.tcl

# weight read paths: worst setup slack from each weight macro's read pins, and over how many endpoints
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set name [$inst getName]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set paths [find_timing_paths -from $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "weight read paths: none from [plain_name $name]"
  }

  # hold buffers that drive the macro's input pins
  set buffered 0
  set inputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    incr inputs
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match hold* [[$driver getInst] getName]]} {
        incr buffered
      }
    }
  }
  puts [format "weight read paths: %s, %d endpoints, worst setup slack %.1f ps; %d of %d input pins driven by a hold buffer" \
    [plain_name $name] [llength $paths] $worst $buffered $inputs]
}
