# THREADS
# A fixed count keeps runs repeatable, so it is never taken from the machine.
set threads 4
if {[info exists ::env(SRCH_THREADS)] && $::env(SRCH_THREADS) ne ""} {
  set threads $::env(SRCH_THREADS)
}
set_thread_count $threads

# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The flow platform's LEFs, which the sign-off command reads too; the kit's tech LEF adds via rules that it lacks.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# CORNERS
# The slow corner binds setup. The SRAMs have no fast view at -40 C, so their -55 C view stands in.
define_corners slow typ fast
foreach {corner cells srams} {
  slow slow_1p08V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$srams.lib
  }
}

# DESIGN
# A stage starts from the database of the stage before it, or from the netlist when there is none.
proc open_design {} {
  if {[info exists ::env(SRCH_IN)] && $::env(SRCH_IN) ne ""} {
    read_db $::env(SRCH_IN)
  } else {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::sram_masters {
      read_lef $::kit/sg13g2_sram/lef/$master.lef
    }
    read_verilog $::env(SRCH_NETLIST)
    link_design srch
  }
  source $::platform/setRC.tcl
  read_constraints $::env(SRCH_SDC)
}

# CONSTRAINTS
# Every object query of the SDC must find something, so that a renamed port or register stops the run
# instead of leaving a constraint that covers nothing.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "constraints $file: $message"
  }
}

# SAVE
# The routing layers are kept beside the DEF, which has no place for them, for the floorplan check.
proc save_stage {} {
  set out $::env(SRCH_OUT)
  file mkdir $out
  write_db $out/srch.odb
  write_def $out/srch.def
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  set settings [open $out/srch_settings.json w]
  puts $settings "{\"signal_layers\": \[\"$lowest\", \"$highest\"\]}"
  close $settings
}

# SRAM QUERY
# Each SRAM is found by its master and by the name of the wrapper around it (u_sram_NAME/u_macro).
proc find_srams {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::sram_masters} {
      continue
    }
    if {![regexp {^(u_sram_[a-z0-9_]+)[./]u_macro$} [$inst getName] -> wrapper]} {
      error "SRAM [$inst getName] ($master) is not inside a u_sram_* wrapper"
    }
    dict set found $wrapper $inst
  }
  return $found
}

# MACRO CHECK
# Every SRAM must be fixed inside the core, with its corner on the site and row grid (whole tracks as
# well), and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
  set row_height [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
  set faults {}
  set boxes {}
  dict for {wrapper inst} [find_srams] {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$wrapper is [$inst getPlacementStatus], not fixed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$wrapper lies outside the core"
    }
    if {($x0 - [$core xMin]) % $site_width || ($y0 - [$core yMin]) % $row_height} {
      lappend faults "$wrapper at ($x0 $y0) is off the site and row grid"
    }
    foreach {other other_box} $boxes {
      lassign $other_box u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        lappend faults "$wrapper overlaps $other"
      }
    }
    lappend boxes $wrapper [list $x0 $y0 $x1 $y1]
  }
  foreach fault $faults {
    puts "MACRO FAULT: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] macro faults"
  }
  puts "Macros: [expr {[llength $boxes] / 2}] SRAMs fixed on the grid, none overlapping"
}

# SUPPLY CHECK
# Every supply pin must be on its net. For an SRAM, each Metal4 piece of each supply pin must also be
# met by a grid via of its net, because the pieces of one pin are not all joined inside the macro.
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }

  set vias {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend faults "supply net $name is missing"
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [sbox_joins_metal4 $sbox]} {
          dict lappend vias $name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }

  set reached 0
  set pieces 0
  dict for {wrapper inst} [find_srams] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set type [$mterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set name [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      set candidates [expr {[dict exists $vias $name] ? [dict get $vias $name] : {}}]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "Metal4"} {
            continue
          }
          incr pieces
          lassign [placed_box $inst $box] x0 y0 x1 y1
          set hit 0
          foreach via $candidates {
            lassign $via u0 v0 u1 v1
            if {$u0 < $x1 && $x0 < $u1 && $v0 < $y1 && $y0 < $v1} {
              set hit 1
              break
            }
          }
          if {$hit} {
            incr reached
          } else {
            lappend faults "$wrapper [$mterm getName] piece at ($x0 $y0) meets no $name via"
          }
        }
      }
    }
  }
  foreach fault [lrange $faults 0 49] {
    puts "SUPPLY FAULT: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] supply faults"
  }
  puts "Supplies: every supply pin on its net, $reached of $pieces SRAM supply pieces met by the grid"
}

proc sbox_joins_metal4 {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  if {$via eq "NULL"} {
    return 0
  }
  return [expr {[[$via getBottomLayer] getName] eq "Metal4"}]
}

# Pin box of a macro in the die, for the R0 and MX placements that the floorplan uses.
proc placed_box {inst box} {
  set origin [$inst getLocation]
  lassign $origin x y
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 {
      return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    MX {
      return [list [expr {$x + [$box xMin]}] [expr {$y + $height - [$box yMax]}] [expr {$x + [$box xMax]}] [expr {$y + $height - [$box yMin]}]]
    }
    default {
      error "[$inst getName] has orientation [$inst getOrient], which the floorplan never uses"
    }
  }
}
