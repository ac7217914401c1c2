set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(SRCH_OUT)
file mkdir $out

# SCAN FLOPS BY CLOCK
# Flops behind the clock gates count as clk_core. The synchronizer first stages stayed plain flops in
# the scan swap, so they are on no chain.
set clock_of {}
foreach clock {clk_core pclk} {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    if {[dict exists $clock_of $inst]} {
      error "scan flop [$inst getName] is clocked by both clocks"
    }
    dict set clock_of $inst $clock
  }
}
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  if {![dict exists $clock_of $inst]} {
    error "scan flop [$inst getName] has no clock"
  }
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[dict get $clock_of $inst] eq "clk_core"} {
    lappend core_flops $flop
  } else {
    lappend apb_flops $flop
  }
}

# CHAIN ORDER
# A chain runs north through the western half of its strip and back south through the eastern half,
# in serpentine bands of eight rows, so both of its ends lie near the scan ports on the south edge.
set band_height [expr {8 * round(3.78 * [$block getDbUnitsPerMicron])}]
set core_bottom [[$block getCoreArea] yMin]

proc round_trip_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set middle [expr {[llength $flops] / 2}]
  set order {}
  foreach half [list [lrange $flops 0 [expr {$middle - 1}]] [lrange $flops $middle end]] direction {increasing decreasing} {
    set bands {}
    foreach flop $half {
      dict lappend bands [expr {([lindex $flop 2] - $::core_bottom) / $::band_height}] $flop
    }
    set turn 0
    foreach band [lsort -integer -$direction [dict keys $bands]] {
      set sense [expr {$turn % 2 ? "decreasing" : "increasing"}]
      foreach flop [lsort -integer -$sense -index 1 [dict get $bands $band]] {
        lappend order [lindex $flop 0]
      }
      incr turn
    }
  }
  return $order
}

# Chains 0 to 7 take equal strips of the clk_core flops from west to east, chain 8 every pclk flop.
set core_chains 8
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$count / $core_chains + ($chain < $count % $core_chains)}]
  lappend chains [round_trip_order [lrange $core_flops $start [expr {$start + $length - 1}]]]
  incr start $length
}
lappend chains [round_trip_order $apb_flops]

# STITCH
# Each SCD leaves the swap's tie for the Q of the flop before it, and the first one takes scan_in.
# A flop whose Q feeds nothing gets a net of its own.
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $q connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Loads of a net, through buffers and inverters: each pin with its parity and depth, and each net of
# the tree with its fanout, depth and driver.
proc loads {net parity depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
      set next [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      set fanout [llength [$next getITerms]]
      incr fanout -1
      lappend found [list tree $next $fanout [expr {$depth + 1}] $inst]
      lappend found {*}[loads $next [expr {$parity ^ ($kind eq "inv")}] [expr {$depth + 1}]]
    } else {
      lappend found [list pin $iterm $parity $depth]
    }
  }
  return $found
}

# The buffers, inverters and tie that hold a net low are taken out, as far back as they serve
# nothing else. The rest of the way back to the tie is only checked.
proc remove_tie_driver {net {inverted 0} {remove 1}} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "net [$net getName] has no driver"
  }
  set master [[$driver getMaster] getName]
  if {$master eq "sg13g2_tielo" && !$inverted || $master eq "sg13g2_tiehi" && $inverted} {
    if {$remove} {
      odb::dbInst_destroy $driver
    }
    return
  }
  if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
    error "net [$net getName] is driven by [$driver getName] ($master), not by a tie low"
  }
  set source [[$driver findITerm A] getNet]
  set inverted [expr {$inverted ^ ($kind eq "inv")}]
  if {$remove} {
    odb::dbInst_destroy $driver
  }
  if {$remove && [llength [$source getITerms]] == 1 && ![llength [$source getBTerms]]} {
    remove_tie_driver $source $inverted 1
    odb::dbNet_destroy $source
  } else {
    remove_tie_driver $source $inverted 0
  }
}

set tie_net [$block findNet scan_tie_lo]
set tie [$block findInst u_scan_tie]
if {$tie_net eq "NULL" || $tie eq "NULL"} {
  error "the scan swap's tie u_scan_tie (net scan_tie_lo) is missing"
}
# The swap kept the tie net from repair with dont_touch, which also bars disconnecting its pins.
$tie_net setDoNotTouch 0

set and_master [$db findMaster sg13g2_and2_1]
set test_mode [port_net test_mode]

set chain 0
foreach flops $chains {
  set previous [port_net scan_in\[$chain\]]
  foreach inst $flops {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne $tie_net} {
      error "[$inst getName]/SCD is not on the scan tie"
    }
    $scd disconnect
    $scd connect $previous
    set previous [output_net $inst]
  }

  # SCAN OUTPUT
  # The RTL drives scan_out low from a tie, through buffers that placement repair may have added to.
  # That driver goes, and an AND with test_mode takes its place, so the output stays low in
  # functional mode. The gate is placed beside the last flop, so that the long wire to the port hangs
  # on the gate and not on a functional Q.
  set port [port_net scan_out\[$chain\]]
  remove_tie_driver $port
  set gate [odb::dbInst_create $block $and_master u_scan_out_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $port
  set location [[lindex $flops end] getLocation]
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  incr chain
}

# TIE REMOVAL
if {[llength [$tie_net getITerms]] != 1} {
  error "scan tie still drives [expr {[llength [$tie_net getITerms]] - 1}] pins"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

# SCAN ENABLE TREE
# Timing-driven placement buffers scan_en 14 levels deep (3.5 ns at the slow corner). The tree is
# rebuilt by location instead: the SCE pins are halved along the longer side of their box until
# groups of at most 8 remain, each group gets a buffer at its centre, and the buffers are grouped the
# same way up to the port.
set enable [port_net scan_en]
set sinks {}
set old_nets {}
foreach item [loads $enable 0 0] {
  lassign $item kind what value depth driver
  if {$kind eq "tree"} {
    lappend old_nets $what
    odb::dbInst_destroy $driver
    continue
  }
  if {[[$what getMTerm] getName] ne "SCE"} {
    error "scan_en drives [[$what getInst] getName]/[[$what getMTerm] getName], not an SCE pin"
  }
  set box [[$what getInst] getBBox]
  lappend sinks [list $what [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach sink $sinks {
  [lindex $sink 0] disconnect
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

proc halve {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set first [expr {([llength $items] + $size - 1) / $size / 2 * $size}]
  return [concat [halve [lrange $items 0 [expr {$first - 1}]] $size] [halve [lrange $items $first end] $size]]
}

set level 0
while {[llength $sinks] > 8} {
  set master [$db findMaster [expr {$level ? "sg13g2_buf_4" : "sg13g2_buf_2"}]]
  set drivers {}
  set index 0
  foreach group [halve $sinks 8] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $master u_scan_enable_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    [$buffer findITerm X] connect $net
    foreach sink $group {
      [lindex $sink 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  set sinks $drivers
  incr level
}
foreach sink $sinks {
  [lindex $sink 0] connect $enable
}

# REPAIR
# The extra SCD load breaks the fanout limit of 8 on some Q nets, and test_mode now drives nine more
# pins. test_mode is held by case analysis in both modes, so its port net is buffered only on request.
estimate_parasitics -placement
repair_design -case_ports

# CHAIN CHECK
# The chains are traced again on the repaired database, through buffers and inverter pairs, from
# scan_in to scan_out.
set faults {}
set report [open $out/scan_chains.txt w]
set lines [list "SCAN CHAINS" [format "%-6s %-9s %6s %9s  %s" chain clock flops "wire um" "first -> last"]]
set units [$block getDbUnitsPerMicron]
set core_lengths {}
set chain 0
foreach flops $chains {
  set net [port_net scan_in\[$chain\]]
  set traced {}
  set wire 0
  set pin_box [[$block findBTerm scan_in\[$chain\]] getBBox]
  set last_x [$pin_box xMin]
  set last_y [$pin_box yMin]
  while {1} {
    set next {}
    foreach item [loads $net 0 0] {
      lassign $item kind iterm parity
      if {$kind ne "pin"} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      set owner [$iterm getInst]
      if {$name eq "SCD" || ($name eq "A" && [$owner getName] eq "u_scan_out_$chain")} {
        if {$parity} {
          lappend faults "chain $chain inverts before [$owner getName]"
        }
        lappend next $owner
      }
    }
    if {[llength $next] != 1} {
      lappend faults "chain $chain forks or stops after [llength $traced] flops at net [$net getName]"
      break
    }
    set inst [lindex $next 0]
    lassign [$inst getLocation] x y
    incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    lassign [list $x $y] last_x last_y
    if {[$inst getName] eq "u_scan_out_$chain"} {
      break
    }
    lappend traced $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$traced ne $flops} {
    lappend faults "chain $chain traced [llength $traced] flops, stitched [llength $flops]"
  }
  set clocks [lsort -unique [lmap inst $traced {dict get $clock_of $inst}]]
  if {[llength $clocks] != 1} {
    lappend faults "chain $chain mixes clocks $clocks"
  }
  if {$chain < $core_chains} {
    lappend core_lengths [llength $traced]
  }
  foreach inst $traced {
    puts $report "$chain [lindex $clocks 0] [$inst getName]"
  }
  lappend lines [format "%-6d %-9s %6d %9.0f  %s -> %s" $chain [lindex $clocks 0] [llength $traced] \
    [expr {double($wire) / $units}] [[lindex $traced 0] getName] [[lindex $traced end] getName]]
  incr chain
}
close $report
set core_lengths [lsort -integer $core_lengths]
if {[lindex $core_lengths end] - [lindex $core_lengths 0] > 1} {
  lappend faults "chains 0 to 7 are not balanced: [lindex $core_lengths 0] to [lindex $core_lengths end] flops"
}
if {[llength [lindex $chains end]] != [llength $apb_flops]} {
  lappend faults "chain 8 does not hold every pclk flop"
}

# SCAN ENABLE TREE
# Every SCE pin, of the scan flops and of the clock gates, must see scan_en without inversion, and no
# net of the tree may drive more than 8 pins.
set enables 0
set deepest 0
set widest [llength [[port_net scan_en] getITerms]]
foreach item [loads [port_net scan_en] 0 0] {
  lassign $item kind what value depth
  if {$kind eq "tree"} {
    set widest [expr {max($widest, $value)}]
    continue
  }
  set deepest [expr {max($deepest, $depth)}]
  if {[[$what getMTerm] getName] ne "SCE"} {
    lappend faults "scan_en reaches [[$what getInst] getName]/[[$what getMTerm] getName]"
  } elseif {$value} {
    lappend faults "scan_en arrives inverted at [[$what getInst] getName]/SCE"
  } else {
    incr enables
  }
}
set expected 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL"} {
    incr expected
  }
}
if {$enables != $expected} {
  lappend faults "scan_en reaches $enables of $expected SCE pins"
}
if {$widest > 8} {
  lappend faults "a net of the scan_en tree drives $widest pins"
}
lappend lines "scan_en tree: $enables SCE pins, $deepest levels, widest net $widest pins"

set file [open $out/scan_chains.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
foreach fault $faults {
  puts "SCAN FAULT: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] scan faults"
}
