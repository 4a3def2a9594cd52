# Netlist of a placed database

source flow/lib/setup.tcl

set database $::env(DATABASE)
set netlist $::env(NETLIST)

# read the kit's views, then the database with its own masters
read_views [split $::env(MACROS)] slow
read_db $database
set block [ord::get_db_block]

# A net that keeps a port's name after the port moved to another net is written as that
# port's bit, which shorts the two nets in the Verilog. Rename such nets only when asked,
# so that the default netlist shows what write_verilog gives the flow.
if {[info exists ::env(RENAME_PORT_NETS)] && $::env(RENAME_PORT_NETS)} {
  foreach net [$block getNets] {
    set name [$net getName]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
      $net rename "${name}_link"
      puts "renamed net $name, which the port does not use"
    }
  }
}

file mkdir [file dirname $netlist]
write_verilog $netlist
puts "wrote $netlist from $database"
