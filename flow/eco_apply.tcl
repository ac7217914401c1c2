set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
open_design
set_propagated_clock [all_clocks]
set out $::env(SRCH_OUT)
file mkdir $out
source $::env(SRCH_EDITS)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# FROZEN CELLS
# Every placed cell that stays is locked once the dead logic is gone, so that legalization moves
# only the new ones. Places are kept to count any cell that moves all the same.
remove_fillers
set locked {}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
global_route -start_incremental

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loads_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the edits is not in the database"
  }
  return $net
}

# Every net whose pins change loses its detailed wires, so the router lays it anew.
set touched {}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# Of the nets that carry the wanted function, the one nearest to (x y), by the middle of its pins,
# among those that still have room under the fanout limit of 8.
# An input port feeds its logic through one buffer, which the sign-off checks expect, so new logic
# reads the buffer's output rather than the port's own net.
proc behind_port_buffer {net} {
  if {![llength [$net getBTerms]]} {
    return $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return $net
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    return $net
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return $net
}

proc nearest_net {names x y} {
  set best NULL
  set best_cost {}
  foreach name $names {
    set net [behind_port_buffer [find_net $name]]
    set cost [expr {[loads_of $net] >= 8 ? 1e12 : 0}]
    lassign [net_middle $net] u v
    set cost [expr {$cost + abs($u - $x) + abs($v - $y)}]
    if {$best eq "NULL" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

proc net_middle {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ne "NONE"} {
      lassign [center $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} {
    return {0 0}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# DEAD LOGIC
set removed 0
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name to be removed is not in the database"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# NEW REGISTERS
# A new register is made as the scan twin of its flop (sg13g2_s + the flop's name), like every
# register of the scan swap.
set new_registers {}
foreach register $eco_registers {
  lassign $register name master outputs
  set twin [$db findMaster sg13g2_s[string range $master 7 end]]
  if {$twin eq "NULL" || [$twin findMTerm SCD] eq "NULL"} {
    error "register $name: $master has no scan twin"
  }
  set inst [odb::dbInst_create $block $twin $name]
  if {$inst eq "NULL"} {
    error "register $name: a cell of that name exists"
  }
  foreach {pin net_name} $outputs {
    reconnect [$inst findITerm $pin] [odb::dbNet_create $block $net_name]
  }
  lappend new_registers $inst
}

# NEW CELLS
set new_cells {}
set cell_inputs {}
foreach cell $eco_cells {
  lassign $cell name master inputs pin net_name
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "cell $name: no master $master"
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  if {$inst eq "NULL"} {
    error "cell $name: a cell of that name exists"
  }
  reconnect [$inst findITerm $pin] [odb::dbNet_create $block $net_name]
  lappend new_cells $inst
  dict set cell_inputs $inst $inputs
}

# REWIRED PINS
# Pins of existing cells move to the nearest net of their new function. Pins of new registers wait
# until the register has a place.
set waiting {}
foreach connection $eco_connections {
  lassign $connection owner pin sources
  set inst [$block findInst $owner]
  if {$inst eq "NULL"} {
    error "connection $owner/$pin: no such cell"
  }
  if {[$inst findITerm $pin] eq "NULL"} {
    error "connection $owner/$pin: no such pin"
  }
  if {$inst in $new_registers} {
    dict lappend waiting $inst $pin $sources
    continue
  }
  lassign [center $inst] x y
  reconnect [$inst findITerm $pin] [nearest_net $sources $x $y]
}

# PLACES
# A new cell goes to the middle of the placed cells that it drives. One that drives none yet, such
# as a register whose loads are new cells, or a gate that drives nothing, goes to the middle of the
# first candidate drivers of its inputs. The clock, reset and scan pins do not pull. The rounds end
# when every new cell has a place.
proc pull_points {inst inputs} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {$other ne $inst && [$other getPlacementStatus] ne "NONE"} {
        lappend loads [center $other]
      }
    }
  }
  if {[llength $loads]} {
    return $loads
  }
  set drivers {}
  foreach {pin sources} $inputs {
    if {$pin in {CLK RESET_B SET_B SCD SCE}} {
      continue
    }
    set net [find_net [lindex $sources 0]]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [$driver getPlacementStatus] ne "NONE"} {
      lappend drivers [center $driver]
      continue
    }

    # A net driven by a port has no driving cell: its placed readers stand in.
    foreach reader [$net getITerms] {
      set other [$reader getInst]
      if {$other ne $inst && [$other getPlacementStatus] ni {NONE}} {
        lappend drivers [center $other]
      }
    }
  }
  return $drivers
}

set unplaced [concat $new_registers $new_cells]
while {[llength $unplaced]} {
  set left {}
  foreach inst $unplaced {
    set inputs [expr {$inst in $new_registers ? ([dict exists $waiting $inst] ? [dict get $waiting $inst] : {}) : [dict get $cell_inputs $inst]}]
    set points [pull_points $inst $inputs]
    if {![llength $points]} {
      lappend left $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    error "no place found for [join [lmap inst $left {$inst getName}] {, }]"
  }
  set unplaced $left
}

# INPUTS OF NEW CELLS
# Old nets that new logic reads are kept, because the repair may have to buffer them.
set logic_inputs {}
foreach inst $new_cells {
  lassign [center $inst] x y
  foreach {pin sources} [dict get $cell_inputs $inst] {
    set net [nearest_net $sources $x $y]
    reconnect [$inst findITerm $pin] $net
    dict set logic_inputs [$net getName] 1
  }
}

# CLOCK LEAVES
# A leaf is a net that clocks flops or SRAMs. Its root is the clock port, or the clock gate whose
# output it lies behind, found through the buffers and inverters of the tree.
proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    set root [expr {[llength $bterms] ? [list port [[lindex $bterms 0] getName]] : {}}]
  } else {
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set root [clock_root [[$driver findITerm A] getNet]]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set root [list gate [$driver getName]]
    } else {
      set root {}
    }
  }
  set root_of($net) $root
  return $root
}

# The port behind a root: a gate's own clock input is traced in turn.
proc clock_domain {root} {
  while {[lindex $root 0] eq "gate"} {
    set gate [[ord::get_db_block] findInst [lindex $root 1]]
    set root [clock_root [[$gate findITerm CLK] getNet]]
  }
  if {[lindex $root 0] ne "port"} {
    return {}
  }
  return [lindex $root 1]
}

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match sg13g2_*lgcp_* [$master getName]] || $inst in $new_registers} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  set root [clock_root $net]
  if {![llength $root]} {
    error "clock net [$net getName] of [$inst getName] leads to no clock port or gate"
  }
  dict set leaves [$net getName] $root
}

# Each new register joins the nearest leaf of the root that the edits name, with fewer than 8
# loads. No clock buffer is ever added.
set clock_of {}
set clock_report {}
foreach register $new_registers {
  set sources [dict get $waiting $register]
  if {![dict exists $sources CLK]} {
    error "register [$register getName] has no clock in the edits"
  }
  set root [clock_root [find_net [lindex [dict get $sources CLK] 0]]]
  set domain [clock_domain $root]
  if {$domain ni {clk_core pclk}} {
    error "register [$register getName]: clock [lindex [dict get $sources CLK] 0] comes from no clock port"
  }
  lassign [center $register] x y
  set best NULL
  set best_distance {}
  dict for {name leaf_root} $leaves {
    if {$leaf_root ne $root} {
      continue
    }
    set net [$block findNet $name]
    if {[loads_of $net] >= 8} {
      continue
    }
    lassign [net_middle $net] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "register [$register getName]: every leaf of $root has 8 loads"
  }
  reconnect [$register findITerm CLK] $best
  dict set clock_of $register $domain
  lappend clock_report [format "clock: %s joins %s (%s, %d loads now), %.1f um from its middle" [$register getName] \
    [$best getName] $root [loads_of $best] [expr {$best_distance / double($units)}]]
}

# OTHER REGISTER INPUTS
foreach register $new_registers {
  lassign [center $register] x y
  foreach {pin sources} [dict get $waiting $register] {
    if {$pin ne "CLK"} {
      set net [nearest_net $sources $x $y]
      reconnect [$register findITerm $pin] $net
      if {$pin eq "D"} {
        dict set logic_inputs [$net getName] 1
      }
    }
  }
}

# SCAN ENABLE
# Each new register takes the nearest net of the scan_en tree that drives fewer than 8 pins.
set enable_nets {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL" && $inst ni $new_registers} {
    dict set enable_nets [[$enable getNet] getName] 1
  }
}
foreach register $new_registers {
  lassign [center $register] x y
  reconnect [$register findITerm SCE] [nearest_net [dict keys $enable_nets] $x $y]
}

# SCAN CHAINS
# The chains come from the record of the database that the stage starts from. A new register goes
# into a chain of its clock where the detour is shortest, among the chains that keep chains 0 to 7
# within one flop of each other. Chain 8 takes every pclk register.
set chains {}
set record [open $::env(SRCH_CHAINS)]
foreach line [split [string trim [read $record]] \n] {
  lassign $line chain clock name
  if {[llength $line] != 3 || ![string is integer $chain]} {
    error "$::env(SRCH_CHAINS): cannot read '$line'"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$::env(SRCH_CHAINS): $name is not in the database"
  }
  dict lappend chains $chain $inst
  dict set chain_clock $chain $clock
}
close $record
if {[dict size $chains] != 9} {
  error "$::env(SRCH_CHAINS) holds [dict size $chains] chains, not 9"
}

# The pin that takes the scan data after position, in a chain: the next SCD or the scan output gate.
proc scan_input {chain position} {
  set flops [dict get $::chains $chain]
  if {$position + 1 < [llength $flops]} {
    return [[lindex $flops [expr {$position + 1}]] findITerm SCD]
  }
  return [[[ord::get_db_block] findInst u_scan_out_$chain] findITerm A]
}

# The scan link from a Q to the next scan input may pass buffers and the hold repair's delay cells,
# never an inverter.
proc link_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate4sd[123])_} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

foreach register $new_registers {
  set domain [dict get $clock_of $register]
  set candidates [expr {$domain eq "pclk" ? {8} : {0 1 2 3 4 5 6 7}}]
  set lengths [lmap chain {0 1 2 3 4 5 6 7} {llength [dict get $chains $chain]}]
  lassign [center $register] x y
  set best {}
  set best_cost {}
  foreach chain $candidates {
    if {[dict get $chain_clock $chain] ne $domain} {
      error "chain $chain is on [dict get $chain_clock $chain], not $domain"
    }
    if {$chain < 8} {
      set after [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]
      if {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after] > 1} {
        continue
      }
    }
    set flops [dict get $chains $chain]
    for {set position 0} {$position < [llength $flops]} {incr position} {
      lassign [center [lindex $flops $position]] u0 v0
      lassign [center [[scan_input $chain $position] getInst]] u1 v1
      set cost [expr {abs($x - $u0) + abs($y - $v0) + abs($x - $u1) + abs($y - $v1) - abs($u1 - $u0) - abs($v1 - $v0)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $chain $position]
        set best_cost $cost
      }
    }
  }
  lassign $best chain position
  set flop [lindex [dict get $chains $chain] $position]
  set next [scan_input $chain $position]
  if {[link_source $next] ne $flop} {
    error "chain $chain: [[$next getInst] getName] is not fed by [$flop getName], as the record says"
  }
  set link [$next getNet]
  reconnect [$register findITerm SCD] $link
  reconnect $next [[$register findITerm Q] getNet]
  dict set chains $chain [linsert [dict get $chains $chain] [expr {$position + 1}] $register]
  lappend clock_report [format "scan: %s joins chain %d after %s, detour %.1f um" [$register getName] $chain \
    [$flop getName] [expr {$best_cost / double($units)}]]
}
set core_lengths [lmap chain {0 1 2 3 4 5 6 7} {llength [dict get $chains $chain]}]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  error "chains 0 to 7 are no longer balanced: $core_lengths"
}
set record [open $out/scan_chains.txt w]
dict for {chain flops} $chains {
  foreach inst $flops {
    puts $record "$chain [dict get $chain_clock $chain] [$inst getName]"
  }
}
close $record

# LEGALIZATION
detailed_placement

# REPAIR IN THE NEW CELLS' CONE
# Every other cell and every net of the start is held with dont_touch while the repairs run, so
# sizing and buffers stay on the new cells, the nets that they drive and the old nets that their
# logic reads. Old nets that only gained a clock, reset or scan pin stay held, because the repair
# would otherwise buffer the reset and scan enable trees. Cells and nets that were dont_touch
# before stay so.
set new_names {}
foreach inst [concat $new_registers $new_cells] {
  dict set new_names [$inst getName] 1
}
set held_cells {}
set held_names {}
foreach inst $locked {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
    dict set held_names [$inst getName] 1
  }
}
set held_nets {}
set held_net_names {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![$net isSpecial] && [dict exists $start_nets [$net getName]]
      && ![dict exists $logic_inputs [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
    dict set held_net_names [$net getName] 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_buffer_removal -skip_last_gasp -skip_gate_cloning -skip_pin_swap

# Where setup still fails through the new cells, the old cells on those paths are freed too, apart
# from registers, macros and the clock tree, and may be sized, buffered and moved a little. Each of
# them is counted as resized or moved.
set new_pins {}
foreach name [dict keys $new_names] {
  set pins [get_pins -quiet "$name/*"]
  if {[llength $pins]} {
    lappend new_pins {*}$pins
  }
}
set freed 0
set ends [find_timing_paths -through $new_pins -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
foreach end $ends {
  foreach point [get_property $end points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || ![dict exists $held_names [$inst getName]]
        || [$inst getPlacementStatus] ne "LOCKED"} {
      continue
    }
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    incr freed
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [dict exists $held_net_names [$net getName]]} {
        $net setDoNotTouch 0
        dict set touched [$net getName] 1
      }
    }
  }
}
if {$freed} {
  puts "repair: $freed old cells freed on [llength $ends] failing paths through new cells"
  repair_timing -setup -skip_buffer_removal -skip_last_gasp -skip_gate_cloning -skip_pin_swap
  repair_timing -hold -hold_margin 0.05
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# MOVED CELLS
# Any old cell that moved or changed master is counted, and its nets are routed again.
set moved {}
foreach inst $locked {
  lassign [dict get $start_places [$inst getName]] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
    lappend moved [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}

# TRIAL
# A trial ends here and writes what it would change, for a metal-only step to map onto spare cells.
if {[info exists ::env(SRCH_TRIAL)] && $::env(SRCH_TRIAL) ne ""} {
  source [file dirname [info script]]/spare_trial.tcl
  exit 0
}

# ROUTING OF THE CHANGED NETS
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# ANTENNAS
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $out/antenna_$round.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -ratio_margin 10
  check_placement
  global_connect
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
set faults {}
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas} {
  lappend faults "$antennas antenna violations"
}
drt::check_drc -output_file $out/drc.rpt
set file [open $out/drc.rpt]
set text [read $file]
close $file
set markers [regexp -all -line {^\s*violation type:} $text]
if {$markers} {
  lappend faults "$markers router DRC markers"
} elseif {[string trim $text] ne ""} {
  lappend faults "a DRC report that names no violation type"
}
set wiring [check_wiring]
if {$wiring} {
  lappend faults "$wiring wiring faults"
}

# DATABASE AND NETLIST
save_stage
write_verilog -remove_cells $fill_cells $out/srch.v
write_sdc $out/srch.sdc

set repair_cells 0
set diodes 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $start_places [$inst getName]] || [dict exists $new_names [$inst getName]] || $master in $fill_cells} {
    continue
  }
  if {$master eq "sg13g2_antennanp"} {
    incr diodes
  } else {
    incr repair_cells
  }
}
set lines [list "edits: [llength $new_registers] registers and [llength $new_cells] cells added, $removed removed"]
lappend lines "repairs: $repair_cells cells added in the new cells' cone, $diodes antenna diodes"
lappend lines "old cells moved or resized: [llength $moved][expr {[llength $moved] ? " ([join [lrange $moved 0 9] {, }])" : ""}]"
lappend lines "nets rerouted: $rerouted of [dict size $touched] touched"
lappend lines {*}$clock_report
lappend lines "chains: [join [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}] { }]"
lappend lines "routing checks: $antennas antenna, $markers DRC, $wiring wiring"
set report [open $out/eco_report.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $faults]} {
  error "patched layout: [join $faults {, }]"
}
