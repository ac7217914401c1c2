# SRAM INPUT REGISTERS
# Each SRAM input is followed back through combinational cells to the first registers. Tie cells and
# ports end a branch without a register. Cells named hold* met on the way are the repair's hold cells.
set sram_input_pins {A_ADDR* A_DIN* A_WEN A_MEN A_REN A_BM*}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sram_inputs {sram} {
  set inputs {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    foreach pattern $::sram_input_pins {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        lappend inputs $iterm
        break
      }
    }
  }
  return $inputs
}

# Returns a dict with the registers and the hold cells, each by instance name.
proc sram_fanin {sram} {
  set found [dict create registers {} holds {}]
  set visited {}
  set nets [lmap iterm [sram_inputs $sram] {$iterm getNet}]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      dict set found registers [$inst getName] $inst
      continue
    }
    if {[string match hold* [$inst getName]]} {
      dict set found holds [$inst getName] $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  if {![dict size [dict get $found registers]]} {
    error "[$sram getName]: no register drives its inputs"
  }
  return $found
}

proc clock_pin {inst} {
  foreach name {CLK A_CLK GATE GATE_N} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] ([[$inst getMaster] getName]) has no clock pin"
}
