# gatesyn script: gatesyn tools/synth.tcl TOP FILE_LIST SDC NETLIST
lassign $argv top file_list sdc_file netlist

set out_dir [file dirname $netlist]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(THREADS)

# Slow-corner cells
# RVT is read first, so it sets the time unit (ps) and gives the flops.
# SLVT is read for logic only and priced up for its leakage, because the
# specification allows it on at most 35% of the cells.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    if {$vt eq "SLVT" && $group eq "SEQ"} {
      continue
    }
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] 0]
  }
}

# Macros last
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(SYNTH_EXTRA_LIBS)]} {
  foreach view $::env(SYNTH_EXTRA_LIBS) {
    read_liberty $view
  }
}

# Cell choice
# DFFHQx4 and DFFLQx4 have no scan twin, and every flop is swapped for an
# SDFH/SDFL after the floorplan. Scan flops come in only by that swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_layout_estimate -figures {leak_price 0.25}

# Registers as written
# Clock gates are not inferred, because an inferred gate would get its test
# enable tied low and stop scan shift. The RTL instantiates its gates with
# test_enable on scan_en.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# Design
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list_file
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
  }
}
read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/synth_stages

# Netlist and reports
write_netlist -flat $netlist
report_checks -path_count 20 > $out_dir/synth_timing.rpt
report_wns > $out_dir/synth_wns.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
