# Clock tree and timing repair
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set level $::env(DESIGN)
source $flow_dir/libraries.tcl

read_db $results/4_place.odb
source $flow_dir/modes.tcl
source $platform/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is routed
# on M5 and above, which has 19.
set_wire_rc -clock -layer M5

if {$level eq "fvit_lane"} {
  set_routing_layers -signal M2-M6 -clock M2-M6
} else {
  set_routing_layers -signal M2-M7 -clock M2-M7
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set block [ord::get_db_block]

if {$level eq "fvit_lane"} {

  # SRAM clock pins off the tree
  # The tree builder would put the nine SRAMs on a macro tree of their own,
  # clocked well before the flops. They are taken off the clock first and
  # hung on the nearest leaf of the register tree afterwards.
  set sram_pins {}
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      set pin [$inst findITerm clk]
      lappend sram_pins [list $pin [[$pin getNet] getName]]
      $pin disconnect
    }
  }

  clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R} \
    -root_buf BUFx16f_ASAP7_75t_R -max_skew 30 -sink_clustering_size 24 -sink_clustering_max_diameter 40

  # SRAMs onto the register tree
  proc leaf_nets {net} {
    set leaves {}
    set is_leaf 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] && ![$pin isClocked]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master] && [$pin isInputSignal]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$out getNet]]
        }
      } elseif {[regexp {^SDF} $master]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
    return $leaves
  }
  foreach item $sram_pins {
    lassign $item pin net_name
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach leaf [leaf_nets [$block findNet $net_name]] {
      foreach sink [$leaf getITerms] {
        if {[$sink isInputSignal]} {
          lassign [$sink getAvgXY] found sink_x sink_y
          set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
          if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
          }
        }
      }
    }
    # Pore-model SRAMs 0 to 2 face the empty escape channel, up to 40 um
    # from any register. They take the level above the leaf and a buffer of
    # their own at the pin, which stands in for the leaf buffer.
    set far [expr {$best_distance > [ord::microns_to_dbu 15]}]
    if {$far} {
      foreach driver [$best getITerms] {
        if {[$driver isOutputSignal]} {
          set best [[[$driver getInst] findITerm A] getNet]
        }
      }
    }
    $pin connect $best

    # An SRAM's clock pin loads a leaf as much as several registers, so a
    # leaf that takes one is driven by the strongest buffer of the tree.
    # The registers' clock slew on such a leaf reached 60 ps at TT with a
    # BUFx8.
    if {!$far} {
      foreach driver [$best getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] ne "BUFx12f_ASAP7_75t_R"} {
          [$driver getInst] swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
        }
      }
    }
    if {$far} {
      set sram [[$pin getInst] getName]
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [get_pins $sram/clk] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_sram -net_name clknet_sram
    }
    puts [format "clock tree: [[$pin getInst] getName] on [$best getName], %.1f um from its nearest register" [ord::dbu_to_microns $best_distance]]
  }

} else {
  source $flow_dir/clock_trunk.tcl
}

# Spare flops keep their master and place from here on
foreach inst [$block getInsts] {
  if {[string match spare_*_flop* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Constraints again behind the tree
# Port budgets count from the registers' mean clock arrival, which only
# exists now.
set ::clock_tree_built 1
source $flow_dir/modes.tcl
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Setup at SS, then hold at FF in both modes
# Hold is repaired 10 ps past zero, because flat timing of a lane inside the
# top reads hold a few ps worse than the lane alone.
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

# Repair moves cells off the supply rails that sag most and along late
# paths, registers too, and once took four link registers 40 um from every
# spare group. Only those past 19 um go back, to keep the repair's gains.
set spare_reach_um 19.0
source $flow_dir/spare_reach.tcl
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
foreach scene $corners {
  report_clock_latency -corner $scene
  report_clock_skew -corner $scene
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 > $results/5_cts_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $results/5_cts_timing.rpt

write_db $results/5_cts.odb
write_def $results/5_cts.def
