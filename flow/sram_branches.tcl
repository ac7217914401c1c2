set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/sram_inputs.tcl
open_design
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out $::env(SRCH_OUT)
file mkdir $out

# PARASITICS
# Each corner reads its own extracted SPEF (the clock figures' extraction).
foreach corner {slow typ fast} {
  set spef $::env(SRCH_SPEF_DIR)/$corner.spef
  if {![file readable $spef]} {
    error "$spef is missing"
  }
  read_spef -corner $corner $spef
}

# CLOCK BRANCH
# The leaf is the cell that drives a clock pin. The branch is the first clock gate above it, or the
# tap of the trunk for a sink of the free clock.
proc leaf_of {inst} {
  set net [[clock_pin $inst] getNet]
  set driver [net_driver $net]
  if {$driver eq ""} {
    return "port [$net getName]"
  }
  return [[$driver getInst] getName]
}

proc branch_of {inst} {
  set net [[clock_pin $inst] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return "port [$net getName]"
    }
    set cell [$driver getInst]
    if {[string match sg13g2_*lgcp_* [[$cell getMaster] getName]] || [string match clock_tap_* [$cell getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} {
      return [$cell getName]
    }
  }
}

proc pin_of {inst iterm} {
  return [get_pins "[get_full_name [sta::db_to_sta_inst $inst]]/[[$iterm getMTerm] getName]"]
}

# Late arrival of clk_core or pclk at a clock pin, in ns.
proc late_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {![regexp {\((clk_core|pclk) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

# Worst hold slack at a pin (ns, as the SDC gives time), or "" where no hold check ends there.
proc hold_slack {pin scene} {
  set paths [find_timing_paths -path_delay min -to $pin -scenes $scene -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# SRAMS
set lines {}
set all_holds {}
set worst_fast_total ""
dict for {wrapper sram} [find_srams] {
  set fanin [sram_fanin $sram]
  set registers [dict get $fanin registers]
  set holds [dict get $fanin holds]
  set inputs [sram_inputs $sram]

  set sram_leaf [leaf_of $sram]
  set sram_branch [branch_of $sram]
  set leaves {}
  set branches {}
  dict for {name register} $registers {
    dict incr leaves [leaf_of $register]
    dict incr branches [branch_of $register]
  }

  set figures {}
  set sram_clock [clock_pin $sram]
  foreach scene {slow fast} {
    set sram_late [late_arrival [pin_of $sram $sram_clock] $scene]
    set skews {}
    dict for {name register} $registers {
      lappend skews [expr {$sram_late - [late_arrival [pin_of $register [clock_pin $register]] $scene]}]
    }
    lappend figures [format "%.3f %.3f" [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
  }

  set worst ""
  foreach iterm $inputs {
    set slack [hold_slack [pin_of $sram $iterm] fast]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "$wrapper: no hold check at its inputs in fast"
  }
  if {$worst_fast_total eq "" || $worst < $worst_fast_total} {
    set worst_fast_total $worst
  }

  set area 0.0
  dict for {name cell} $holds {
    set master [$cell getMaster]
    set cell_area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    set area [expr {$area + $cell_area}]
    dict set all_holds $name $cell_area
  }
  set on_leaf [expr {[dict exists $leaves $sram_leaf] ? [dict get $leaves $sram_leaf] : 0}]
  lappend lines [format "%-16s %3d regs on %2d leaves, %2d on the SRAM's leaf  skew slow %6.3f %6.3f  fast %6.3f %6.3f ns  hold cells %3d %7.1f um2  fast hold %6.3f ns" \
    $wrapper [dict size $registers] [dict size $leaves] $on_leaf {*}[lindex $figures 0] {*}[lindex $figures 1] \
    [dict size $holds] $area $worst]
  lappend lines "  SRAM clock: $sram_leaf on $sram_branch"
  lappend lines "  register clocks: [join [lmap {leaf count} [lsort -stride 2 -index 1 -integer -decreasing $leaves] {string cat $leaf " " $count}] {, }]"
  lappend lines "  register branches: [join [lmap {branch count} [lsort -stride 2 -index 1 -integer -decreasing $branches] {string cat $branch " " $count}] {, }]"
}

# TOTALS
# A hold cell that feeds several SRAMs of one row is counted once here.
set total_area 0.0
dict for {name area} $all_holds {
  set total_area [expr {$total_area + $area}]
}
lappend lines [format "hold cells on SRAM inputs: %d, %.1f um2, worst fast hold slack at SRAM inputs %.3f ns" \
  [dict size $all_holds] $total_area $worst_fast_total]
set report [open $out/sram_branches.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
