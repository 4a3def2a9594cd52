# Abstract of the final database

source flow/views/setup.tcl

open_level typ

# Block every used layer over the whole area, as the partition's own abstract does.
set lef $view_dir/$level.lef
write_abstract_lef -bloat_occupied_layers $lef.partial
file rename -force $lef.partial $lef
puts "wrote $lef"
