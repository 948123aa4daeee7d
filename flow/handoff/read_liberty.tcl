source flow/handoff/settings.tcl

set corner $::env(CORNER)
read_liberty $handoff_dir/${design_top}_$corner.lib
set cell [get_lib_cells ${design_top}_$corner/$design_top]
puts "[get_name $cell]: [llength [get_lib_pins -of_objects $cell]] pins"
