source [file dirname [info script]]/setup.tcl
set out $::env(SRCH_OUT)
set mode $::env(SRCH_ROUTE_MODE)
file mkdir $out

proc read_route_nets {path} {
  set entries {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
      lappend entries $line
    }
  }
  close $file
  return $entries
}
set entries [read_route_nets $::env(SRCH_ROUTE_NETS)]

# REROUTE
# The way of B metal's stage, kept for comparison: every changed net loses its wiring and the
# router takes them all again on the edited database.
if {$mode eq "reroute"} {
  read_db $::env(SRCH_EDITED_DB)
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach entry $entries {
    set net [$block findNet [lindex $entry 1]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  write_db $out/routed.odb
  write_def $out/routed.def
  exit
}

# HELD WIRING
# A scratch database from the edited DEF. Every net that is not routed here becomes a special net,
# with its wiring as special wires, so that the router takes it as fixed and moves none of it. A net
# that only gains loads keeps its wiring, which the router extends to the new pins. A net routed
# whole starts without wiring.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(SRCH_EDITED_DEF)
set block [ord::get_db_block]

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set count 0
  set swire [odb::dbSWire_create $net ROUTED]
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$::shape xMin] - [$box xMin]}] [expr {[$::shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# PASS
# Every net of the route list but the trimmed ones is routed in one pass up to the new wiring's top
# layer, around the held wiring of every other net.
set pass $::env(SRCH_PASS)
if {$pass ne "shallow"} {
  error "SRCH_PASS: only the pass up to $::env(SRCH_LAYERS) is left (shallow), not $pass"
}
set top_level [[[ord::get_db_tech] findLayer [lindex [split $::env(SRCH_LAYERS) -] 1]] getRoutingLevel]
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

set routed {}
set file [open $out/routed.txt w]
foreach entry $entries {
  lassign $entry kind name
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {$kind eq "trim" || [dict exists $routed $name]} {
    continue
  }
  # A net routed whole starts without wiring, because its old stubs would stand on pins that now
  # belong to other nets.
  if {$kind eq "whole" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # ANCHORED BRANCH
  # A branch of a net whose wiring reaches above the top layer would lose that wiring to the
  # router, and with its wiring held the router joins the net's pieces anew below the top layer.
  # Its wiring is therefore held whole as special wiring of the net, every old pin but the anchor
  # (the one nearest the new loads) leaves the net in this scratch database, and the router joins
  # the anchor and the new pins alone. The splice adds the new wiring to the old.
  if {$kind eq "branch" && [deep $net]} {
    lassign $entry kind name anchor pins
    if {[llength [$net getBTerms]] > 0} {
      error "branch $name: a net with a port is not anchored"
    }
    set kept 0
    foreach iterm [$net getITerms] {
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {$pin eq $anchor || $pin in $pins} {
        incr kept
        continue
      }
      $iterm disconnect
    }
    if {$kept != [llength $pins] + 1} {
      error "branch $name: anchor $anchor or the new pins $pins are not on the net"
    }
    hold_wire $net
    set kind anchored
  }
  dict set routed $name $kind
  puts $file [list $kind $name]
}
close $file

set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  incr held_shapes [hold_wire $net]
  $net setSpecial
  incr held
}
puts "held: $held nets, $held_shapes shapes; routed: [dict size $routed] nets"

set_routing_layers -signal $::env(SRCH_LAYERS)
global_route -verbose
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Only the routed nets go to the splice, each with all of its wiring.
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $out/routed_nets.def
