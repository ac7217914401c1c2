set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
# A flop's twin is the Liberty cell of the same name with an s in front (sg13g2_dfrbpq_1 and
# sg13g2_sdfrbpq_1) that has the same pins plus SCD and SCE. The clock gates (sg13g2_slgcp_1) have
# no twin and stay as they are.
set twins {}
foreach cell [get_lib_cells */sg13g2_df*] {
  set plain [get_name $cell]
  if {[dict exists $twins $plain]} {
    continue
  }
  set scan sg13g2_s[string range $plain 7 end]
  set scan_cells [get_lib_cells -quiet */$scan]
  if {![llength $scan_cells]} {
    continue
  }
  set plain_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
  set scan_pins [lsort [lmap pin [get_lib_pins -of_objects [lindex $scan_cells 0]] {get_name $pin}]]
  if {$scan_pins ne [lsort [concat $plain_pins SCD SCE]]} {
    error "$scan is no scan twin of $plain: pins $scan_pins against $plain_pins"
  }
  dict set twins $plain $scan
}

# CLOCK OF EACH REGISTER
set clock_of {}
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -edge_triggered] {
    dict set clock_of [sta::sta_to_db_inst $register] [get_name $clock]
  }
}

# Ports that reach an asynchronous reset pin are the asynchronous inputs (the two resets).
set async_ports {}
foreach pin [get_fanin -to [all_registers -async_pins] -startpoints_only -trace_arcs enabled] {
  if {[sta::sta_to_db_pin $pin] eq "NULL"} {
    dict set async_ports [get_full_name $pin] 1
  }
}

# SYNCHRONIZER FIRST STAGES
# These stay plain flops: a scan mux in front of a metastable input only eats into the settling time,
# and a chain that ends there fails the crossing check. A first stage takes its data only from
# registers of another clock or from an asynchronous port. In a reset synchronizer it has constant
# data and an asynchronous port resets it. A register that also feeds back its own clock's logic,
# such as the data register of a handshake, is an ordinary flop and gets scan.
proc first_stage {inst} {
  set clock [dict get $::clock_of $inst]
  set data [sta::db_to_sta_pin [$inst findITerm D]]
  set foreign 0
  foreach pin [get_fanin -to $data -startpoints_only -trace_arcs enabled] {
    if {$pin eq $data} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      if {![dict exists $::async_ports [get_full_name $pin]]} {
        return 0
      }
      set foreign 1
      continue
    }
    set source [$iterm getInst]
    if {![dict exists $::clock_of $source] || [dict get $::clock_of $source] eq $clock} {
      return 0
    }
    set foreign 1
  }
  if {$foreign} {
    return 1
  }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL"} {
    return 0
  }
  foreach pin [get_fanin -to [sta::db_to_sta_pin $reset] -startpoints_only -trace_arcs enabled] {
    if {[dict exists $::async_ports [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

set swaps {}
set kept_plain {}
foreach inst [$block getInsts] {
  if {![dict exists $twins [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $clock_of $inst]} {
    error "flop [$inst getName] has no clock"
  }
  if {[first_stage $inst]} {
    lappend kept_plain $inst
  } else {
    lappend swaps $inst
  }
}

# SWAP
# The twin has more pins, so the flop is rebuilt under its own name: a new instance of the twin takes
# the old one's nets, SCE (scan enable) goes to scan_en and SCD (scan data) to a tie until the chains
# are stitched after placement.
# Exceptions on the old pins are lost in this session (STA-3471); the next stage reads the SDC afresh.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] u_scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L_LO] connect $tie_net

foreach inst $swaps {
  set name [$inst getName]
  set scan [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect $tie_net
}

# The tie net is kept from repair, which would otherwise hang some 1,300 buffers on this constant to
# meet the fanout limit, all to be thrown away when the chains are stitched.
$tie_net setDoNotTouch 1

puts "Scan swap: [llength $swaps] flops now scan flops, [llength $kept_plain] synchronizer first stages kept plain"
foreach inst $kept_plain {
  puts "  plain: [$inst getName] ([dict get $clock_of $inst])"
}
if {![llength $kept_plain]} {
  error "no synchronizer first stage found; the design has two clocks and must have some"
}
