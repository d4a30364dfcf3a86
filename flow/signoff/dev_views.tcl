# Netlist and estimated parasitics of a stage database, standing in for a level's sign-off views until the
# whole runs exist
source [file join [file dirname [info script]] .. common setup.tcl]

read_kit
read_db $::env(OWN_DB)
read_constraints
set_wires

# Ideal clock nets get no estimate, so the tree's nets would be missing from the file
set_propagated_clock [all_clocks]

# Nets held constant by case analysis get no estimate either, and the shift mode needs the scan enable's tree
unset_case_analysis [get_ports scan_en]

# Physical-only cells (taps, fill) carry no signal pin and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $::env(OWN_NETLIST)]
write_verilog -remove_cells $physical $::env(OWN_NETLIST)

file mkdir [file dirname $::env(OWN_SPEF)]
estimate_parasitics -$::env(OWN_PARASITICS) -spef_file $::env(OWN_SPEF)
