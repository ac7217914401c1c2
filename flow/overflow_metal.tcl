set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
open_design
set_propagated_clock [all_clocks]
set out $::env(SRCH_OUT)
file mkdir $out

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set fanout_limit 8
set register_name $::env(SRCH_REGISTER)

set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a x y
  lassign $b u v
  return [expr {abs($x - $u) + abs($y - $v)}]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The point of a net nearest to a place, among its pins.
proc nearest_pin {net place} {
  set best {}
  foreach iterm [$net getITerms] {
    set cost [distance [center [$iterm getInst]] $place]
    if {$best eq "" || $cost < $best} {
      set best $cost
    }
  }
  foreach bterm [$net getBTerms] {
    set cost [distance [center $bterm] $place]
    if {$best eq "" || $cost < $best} {
      set best $cost
    }
  }
  return $best
}

# POINTS
# Nets that carry each term of the set function, in either polarity, found by simulation of the
# routed netlist and proved with the rest by the equivalence run.
set points {}
set file [open $::env(SRCH_POINTS)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] function polarity name
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "point $function: no net $name"
  }
  dict lappend points "$function $polarity" $net
}
close $file

# DEPTH
# The new wiring stays on the layers up to SRCH_TOP_LAYER. A net whose old wiring reaches higher
# takes its branch with that wiring held, which leaves the router fewer ways into it, so such a net
# is taken only where no other is within the penalty's distance.
set top_level [[[ord::get_db_tech] findLayer $::env(SRCH_TOP_LAYER)] getRoutingLevel]
set deep_penalty [expr {1000 * $units}]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc deep {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$::shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $::top_level} {
      return 1
    }
  }
  return 0
}

proc depth_cost {net} {
  return [expr {[deep $net] ? $::deep_penalty : 0}]
}

# The copy of a function nearest to a place with a load to spare.
proc source_net {function polarity place} {
  if {![dict exists $::points "$function $polarity"]} {
    error "no net carries $function in polarity $polarity"
  }
  set best NULL
  set best_cost {}
  foreach net [dict get $::points "$function $polarity"] {
    if {[loads $net] >= $::fanout_limit} {
      continue
    }
    set cost [expr {[nearest_pin $net $place] + [depth_cost $net]}]
    if {$best eq "NULL" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq "NULL"} {
    error "every net of $function in polarity $polarity drives $::fanout_limit loads"
  }
  return $best
}

# POOL
# Free spares of the path list's and the report's clusters. Ties are not spares.
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(pathlist|report)_[0-9]+$} $name]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

proc nearest_spare {master place taken} {
  set best NULL
  set best_cost {}
  foreach inst [dict get $::free $master] {
    if {$inst in $taken} {
      continue
    }
    set cost [distance [center $inst] $place]
    if {$best eq "NULL" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq "NULL"} {
    error "no free $master left in the clusters"
  }
  return $best
}

# PORT
# rpt_data[54] leaves through its own port buffer, whose input is tied low. That input moves to the
# flag, so the port net keeps its wiring.
set port_net [$block findNet {rpt_data[54]}]
if {$port_net eq "NULL"} {
  error "no net rpt_data\[54\]"
}
set port_buffer [[driver_of $port_net] getInst]
set port_input [$port_buffer findITerm A]
set port_place [center $port_buffer]

# GATES
# Where a net carries the near-above term of the last entry in its true form:
#   valid_full_n = nand2(cand_valid, list_full)
#   valid_full   = inv(valid_full_n)
#   no_near      = nor2(near above the last entry, distance test of the last entry)
#   hold_n       = a21oi(valid_full, no_near, overflow_q)     ~(set | overflow_q)
#   next         = nor2(clear, hold_n)                        ~clear & (set | overflow_q)
# Where only its complement is carried, the distance test joins the full test first, and the
# complement goes straight into the a21oi:
#   valid_full_n = nand2(cand_valid, list_full)
#   valid_far    = nor2(valid_full_n, distance test of the last entry)
#   hold_n       = a21oi(valid_far, ~near above the last entry, overflow_q)
#   next         = nor2(clear, hold_n)
if {[dict exists $points "near_above_last 1"] || ![dict exists $points "near_above_last 0"]} {
  set structure true_near
  set gate_masters {
    valid_full_n sg13g2_nand2_1
    valid_full sg13g2_inv_1
    no_near sg13g2_nor2_1
    hold_n sg13g2_a21oi_1
    next sg13g2_nor2_1
    report sg13g2_buf_4
  }
  set gate_inputs {
    valid_full_n A cand_valid 1 valid_full_n B list_full 1 no_near A near_above_last 1
    no_near B distance_last 1 next A clear 1
  }
  set gate_nets {
    overflow_valid_full_n valid_full_n Y {valid_full A}
    overflow_valid_full valid_full Y {hold_n A1}
    overflow_no_near no_near Y {hold_n A2}
  }
} else {
  set structure complement_near
  set gate_masters {
    valid_full_n sg13g2_nand2_1
    valid_far sg13g2_nor2_1
    hold_n sg13g2_a21oi_1
    next sg13g2_nor2_1
    report sg13g2_buf_4
  }
  set gate_inputs {
    valid_full_n A cand_valid 1 valid_full_n B list_full 1 valid_far B distance_last 1
    hold_n A2 near_above_last 0 next A clear 1
  }
  set gate_nets {
    overflow_valid_full_n valid_full_n Y {valid_far A}
    overflow_valid_far valid_far Y {hold_n A1}
  }
}
lappend gate_nets overflow_hold_n hold_n Y {next B} overflow_next next Y {flop D} overflow_report report X {port_buffer A}
puts "gate structure: $structure"

# A term that no net carries in the polarity that its gate takes comes from a net of the other
# polarity through a pooled inverter of its own.
set inverted {}
foreach {role pin function polarity} $gate_inputs {
  set other [expr {1 - $polarity}]
  if {![dict exists $points "$function $polarity"] && [dict exists $points "$function $other"]} {
    dict set inverted $function invert_$function
    lappend gate_masters invert_$function sg13g2_inv_1
  }
}

# FLOP AND GATES
# Each free scan flop is tried with the gates nearest to it. The one with the shortest total of
# set-term and output wiring is used.
proc plan_for {flop} {
  set place [center $flop]
  set taken [list $flop]
  set gates {}
  foreach {role master} $::gate_masters {
    set inst [nearest_spare $master $place $taken]
    lappend taken $inst
    dict set gates $role $inst
  }
  set cost 0
  foreach {role pin function polarity} $::gate_inputs {
    set gate_place [center [dict get $gates $role]]
    if {[dict exists $::inverted $function]} {
      set inverter_place [center [dict get $gates [dict get $::inverted $function]]]
      incr cost [nearest_pin [source_net $function [expr {1 - $polarity}] $inverter_place] $inverter_place]
      incr cost [distance $inverter_place $gate_place]
    } else {
      incr cost [nearest_pin [source_net $function $polarity $gate_place] $gate_place]
    }
  }
  foreach role [dict keys $gates] {
    incr cost [distance [center [dict get $gates $role]] $place]
  }
  incr cost [distance [center [dict get $gates report]] $::port_place]
  return [list $cost $gates]
}

set best_flop NULL
set plans {}
foreach flop [dict get $free sg13g2_sdfrbpq_1] {
  lassign [plan_for $flop] cost gates
  lappend plans [format "flop %s %.1f um" [$flop getName] [expr {$cost / double($units)}]]
  if {$best_flop eq "NULL" || $cost < $best_cost} {
    set best_flop $flop
    set best_cost $cost
    set best_gates $gates
  }
}
set flop $best_flop
set flop_place [center $flop]
set flop_pool_name [$flop getName]

# EDITS
# A pin is written with its layer where all of its shapes lie on one, so that the trim tells a via
# that stands over the pin from one that lands on it.
proc pin_layer {boxes} {
  set layers {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      dict set layers [$layer getName] 1
    }
  }
  if {[dict size $layers] == 1} {
    return [lindex [dict keys $layers] 0]
  }
  return -
}

proc iterm_layer {iterm} {
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    set shapes [concat $shapes [$mpin getGeometry]]
  }
  return [pin_layer $shapes]
}

set touched {}
set lost_boxes {}
set gained {}
proc cut {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] lost
    set box [$iterm getBBox]
    dict lappend ::lost_boxes [$net getName] [list [iterm_layer $iterm] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $iterm disconnect
  }
}

proc join_net {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    cut $iterm
  }
  $iterm connect $net
  if {![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] gained
  }
  dict lappend ::gained [$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::touched $name new
  return $net
}

foreach inst [concat [list $flop] [dict values $best_gates]] {
  $inst setDoNotTouch 0
}
dict for {role inst} $best_gates {
  set $role $inst
}

# The flop keeps its place and master and takes the register's name.
foreach iterm [$flop getITerms] {
  if {[$iterm isInputSignal]} {
    cut $iterm
  }
}
$flop rename $register_name

set q_net [new_net u_pathlist.overflow_q]
[$flop findITerm Q] connect $q_net

foreach {role pin function polarity} $gate_inputs {
  set inst [set $role]
  set iterm [$inst findITerm $pin]
  cut $iterm
  if {[dict exists $inverted $function]} {
    set inverter [set [dict get $inverted $function]]
    set inverter_input [$inverter findITerm A]
    cut $inverter_input
    join_net $inverter_input [source_net $function [expr {1 - $polarity}] [center $inverter]]
    set net [new_net overflow_$function]
    [$inverter findITerm Y] connect $net
    $iterm connect $net
  } else {
    join_net $iterm [source_net $function $polarity [center $inst]]
  }
}

set port_buffer_inst $port_buffer
foreach {name driver pin loads} $gate_nets {
  set net [new_net $name]
  [[set $driver] findITerm $pin] connect $net
  foreach {role load} $loads {
    if {$role eq "flop"} {
      set inst $flop
    } elseif {$role eq "port_buffer"} {
      set inst $port_buffer_inst
    } else {
      set inst [set $role]
    }
    set iterm [$inst findITerm $load]
    cut $iterm
    $iterm connect $net
  }
}
foreach {inst pin} [list $hold_n B1 $report A] {
  set iterm [$inst findITerm $pin]
  cut $iterm
  $iterm connect $q_net
}

# CLOCK
# A leaf of clk_core is a net of clock buffers' outputs that clocks flops. It must reach the port
# through buffers alone, so that no clock gate stands above it.
proc ungated_leaf {net} {
  set seen 0
  while {$seen < 64} {
    incr seen
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk_core"} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set leaf NULL
set leaf_cost {}
foreach net [$block getNets] {
  if {[loads $net] >= $fanout_limit || ![string match clknet_* [$net getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match u_* [[$iterm getInst] getName]]} {
      incr flops
    }
  }
  if {!$flops} {
    continue
  }
  set cost [expr {[nearest_pin $net $flop_place] + [depth_cost $net]}]
  if {($leaf eq "NULL" || $cost < $leaf_cost) && [ungated_leaf $net]} {
    set leaf $net
    set leaf_cost $cost
  }
}
if {$leaf eq "NULL"} {
  error "no ungated clk_core leaf with a load to spare"
}
join_net [$flop findITerm CLK] $leaf

# RESET
# The core reset at its nearest buffer, as the path list's registers take it.
set reset NULL
set reset_cost {}
foreach inst [$block getInsts] {
  if {![string match u_pathlist.* [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [loads $net] >= $fanout_limit} {
    continue
  }
  set cost [expr {[nearest_pin $net $flop_place] + [depth_cost $net]}]
  if {$reset eq "NULL" || $cost < $reset_cost} {
    set reset $net
    set reset_cost $cost
  }
}
if {$reset eq "NULL"} {
  error "no core reset net of the path list with a load to spare"
}
join_net [$flop findITerm RESET_B] $reset

# SCAN
# The flop goes between two neighbours of a clk_core chain of 782, where the detour is shortest, so
# that the chains stay within one of each other.
set chains {}
set file [open $::env(SRCH_CHAINS)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] chain clock name
  dict lappend chains $chain [list $clock $name]
}
close $file

set splice {}
set splice_cost {}
dict for {chain members} $chains {
  if {[llength $members] != 782 || [lindex $members 0 0] ne "clk_core"} {
    continue
  }
  for {set i 1} {$i < [llength $members]} {incr i} {
    set before [$block findInst [lindex $members [expr {$i - 1}] 1]]
    set after [$block findInst [lindex $members $i 1]]
    if {$before eq "NULL" || $after eq "NULL"} {
      error "chain $chain: no cell [lindex $members $i 1] or the one before it"
    }
    set cost [expr {[distance [center $before] $flop_place] + [distance $flop_place [center $after]] \
      - [distance [center $before] [center $after]] + [depth_cost [[$after findITerm SCD] getNet]]}]
    if {$splice eq "" || $cost < $splice_cost} {
      set splice [list $chain $i $before $after]
      set splice_cost $cost
    }
  }
}
if {$splice eq ""} {
  error "no clk_core chain of 782 flops"
}
lassign $splice chain position before after
set scan_net [[$after findITerm SCD] getNet]
join_net [$flop findITerm SCD] $scan_net
set after_scd [$after findITerm SCD]
cut $after_scd
$after_scd connect $q_net
dict lappend gained u_pathlist.overflow_q [$after getName]/SCD

set enable [[$after findITerm SCE] getNet]
if {[loads $enable] >= $fanout_limit || [deep $enable]} {
  set enable NULL
  set enable_cost {}
  foreach inst [$block getInsts] {
    if {![string match u_* [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [loads $net] >= $fanout_limit} {
      continue
    }
    set cost [expr {[nearest_pin $net $flop_place] + [depth_cost $net]}]
    if {$enable eq "NULL" || $cost < $enable_cost} {
      set enable $net
      set enable_cost $cost
    }
  }
}
join_net [$flop findITerm SCE] $enable

set members [dict get $chains $chain]
dict set chains $chain [linsert $members $position [list clk_core $register_name]]
set file [open $out/scan_chains.txt w]
dict for {number cells} $chains {
  foreach cell $cells {
    puts $file "$number [lindex $cell 0] [lindex $cell 1]"
  }
}
close $file

# CONNECTIVITY
set faults {}
dict for {name kind} $touched {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers > 1} {
    lappend faults "net $name has $drivers drivers"
  }
  if {[loads $net] > $fanout_limit} {
    lappend faults "net $name drives [loads $net] loads"
  }
}
foreach inst [concat [list $flop] [dict values $best_gates]] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
if {[llength $faults]} {
  error "overflow edits: [join $faults {, }]"
}

# RECORD
set lines [list "flop: $flop_pool_name as $register_name, [format %.1f [expr {$best_cost / double($units)}]] um of set-term and output wiring"]
dict for {role inst} $best_gates {
  lappend lines "gate $role: [$inst getName] ([[$inst getMaster] getName])"
}
lappend lines "clock leaf: [$leaf getName] ([loads $leaf] loads)"
lappend lines "reset: [$reset getName] ([loads $reset] loads)"
lappend lines "scan: chain $chain between [$before getName] and [$after getName], enable [$enable getName] ([loads $enable] loads)"
lappend lines "port: [$port_buffer getName]/A to the flag through [$report getName]"
dict for {name kind} $touched {
  set net [$block findNet $name]
  lappend lines "net $kind $name [loads $net]"
}
set lines [concat $lines $plans]
set file [open $out/edits.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# NETS TO ROUTE
# A net that gains loads keeps its wiring and takes a branch from its pin nearest the new load. A
# net that loses a pin keeps its wiring but for the stub to that pin, which is trimmed from the
# kept pins' places. A new net is routed whole.
proc write_pins {file net} {
  puts $file [$net getName]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    puts $file "[$net getName] [iterm_layer $iterm] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      set shapes [concat $shapes [$bpin getBoxes]]
    }
    puts $file "[$net getName] [pin_layer $shapes] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach box [dict get $::lost_boxes [$net getName]] {
    puts $file "[$net getName] lost [join $box]"
  }
}

set file [open $out/route_nets.txt w]
set pins_file [open $out/trim_pins.txt w]
dict for {name kind} $touched {
  set net [$block findNet $name]
  if {$kind eq "new"} {
    puts $file [list whole $name]
    continue
  }
  # The pool's ties serve only spare inputs, and their wiring crowds the tracks around the cells
  # that come into use, so a tie that stays on the new wiring's layers is routed again whole.
  if {$kind eq "lost" && [string match spare_tie_* $name] && ![deep $net]} {
    puts $file [list whole $name]
    continue
  }
  if {$kind eq "lost"} {
    puts $file [list trim $name]
    write_pins $pins_file $net
  }
  if {[dict exists $gained $name]} {
    set pins [dict get $gained $name]
    set anchor {}
    set anchor_cost {}
    set first [$block findInst [lindex [split [lindex $pins 0] /] 0]]
    foreach iterm [$net getITerms] {
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {$pin in $pins} {
        continue
      }
      set cost [distance [center [$iterm getInst]] [center $first]]
      if {$anchor eq "" || $cost < $anchor_cost} {
        set anchor $pin
        set anchor_cost $cost
      }
    }
    puts $file [list branch $name $anchor $pins]
  }
}
close $file
close $pins_file

write_db $out/edited.odb
write_def $out/edited.def
