# Netlist and estimated parasitics of a placed level, standing in for the routed ones in flat timing

source [file join [file dirname [info script]] .. flow libraries.tcl]
read_def $::env(DEF_FILE)
source $platform/setRC.tcl

set output $::env(OUTPUT_DIR)
file mkdir $output
estimate_parasitics -placement -spef_file $output/$::env(LEVEL).spef

# Taps, fill and decap have no timing view, and the timer cannot find them behind a lane's hierarchy
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output/$::env(LEVEL).v
