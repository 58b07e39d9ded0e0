# Netlist of a layout database

set database $::env(CHECK_DATABASE)
set netlist $::env(CHECK_NETLIST)

# Read the database and write its logic cells
# Fill, decap and tap cells carry no logic, so they stay out of the netlist.
puts "netlist: reading $database"
read_db $database
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set logic 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set logic 1
      }
    }
    if {!$logic} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist: leaving out [llength $physical] cells without signal pins"
write_verilog -remove_cells $physical $netlist
puts "netlist: wrote $netlist"
