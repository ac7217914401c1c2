# SITE MAP
# One string a row, one character a site: 1 for a site under filler that a spare may take, 0 for any
# other site, and for one within spacing of a signal shape on Metal1 or Via1. Sites that hold no cell
# at all (halos, blockages, the empty row between the centre SRAM rows) are never taken. The router
# runs Metal1 and Via1 across filler, so a site near such a shape would short a new cell's Metal1 to
# an old wire.

# Metal1 minimum spacing of the kit (M1.b)
set ::spare_spacing 0.18

proc spare_row_index {y} {
  set row [expr {int(floor(($y - $::site_y0) / double($::site_height)))}]
  return $row
}

# Marks sites [x0, x1) of the rows that [y0, y1) touches, in database units, with 0 or 1.
proc spare_mark {x0 y0 x1 y1 {value 0}} {
  set first_row [expr {max(0, [spare_row_index $y0])}]
  set last_row [expr {min($::row_count - 1, [spare_row_index [expr {$y1 - 1}]])}]
  set first_site [expr {max(0, int(floor(($x0 - $::site_x0) / double($::site_width))))}]
  set last_site [expr {min($::site_count - 1, int(floor(($x1 - 1 - $::site_x0) / double($::site_width))))}]
  if {$last_site < $first_site} {
    return
  }
  set blank [string repeat $value [expr {$last_site - $first_site + 1}]]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set ::site_map($row) [string replace $::site_map($row) $first_site $last_site $blank]
  }
}

proc spare_is_fill {master} {
  return [string match sg13g2_fill_* [$master getName]]
}

proc spare_site_map {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set rows [$block getRows]
  set first [lindex $rows 0]
  set ::site_width [[$first getSite] getWidth]
  set ::site_height [[$first getSite] getHeight]
  set ::site_x0 [lindex [$first getOrigin] 0]
  set ::site_y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
  set ::site_count 0
  foreach row $rows {
    set offset [expr {([lindex [$row getOrigin] 0] - $::site_x0) / double($::site_width)}]
    if {$offset != int($offset) || [[$row getSite] getWidth] != $::site_width} {
      error "row [$row getName] is off the common site grid"
    }
    set ::site_x0 [expr {min($::site_x0, [lindex [$row getOrigin] 0])}]
  }
  foreach row $rows {
    set end [expr {([lindex [$row getOrigin] 0] - $::site_x0) / $::site_width + [$row getSiteCount]}]
    set ::site_count [expr {max($::site_count, $end)}]
  }

  # Rows split around the SRAMs share one string. Only sites under filler start as free.
  foreach row $rows {
    set index [spare_row_index [lindex [$row getOrigin] 1]]
    set ::site_map($index) [string repeat 0 $::site_count]
    set ::row_orient($index) [$row getOrient]
  }
  set ::row_count [expr {[tcl::mathfunc::max {*}[array names ::site_map]] + 1}]
  for {set index 0} {$index < $::row_count} {incr index} {
    if {![info exists ::site_map($index)]} {
      set ::site_map($index) [string repeat 0 $::site_count]
      set ::row_orient($index) R0
    }
  }

  # FILLER, CELLS AND BLOCKAGES
  foreach inst [$block getInsts] {
    if {[spare_is_fill [$inst getMaster]] && [$inst getPlacementStatus] ne "NONE"} {
      set box [$inst getBBox]
      spare_mark [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
    }
  }
  foreach inst [$block getInsts] {
    if {[spare_is_fill [$inst getMaster]] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    spare_mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare_mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  # SIGNAL SHAPES ON METAL1 AND VIA1
  # Via boxes are taken whole, so a Via1 stack blocks by its larger landing.
  set spacing [expr {round($::spare_spacing * $units)}]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set ::spare_blocking_shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[[$via getBottomLayer] getName] ne "Metal1"} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne "Metal1"} {
        continue
      }
      spare_mark [expr {[$shape xMin] - $spacing}] [expr {[$shape yMin] - $spacing}] \
        [expr {[$shape xMax] + $spacing}] [expr {[$shape yMax] + $spacing}]
      incr ::spare_blocking_shapes
    }
  }
}

# True when a cell of width sites can stand at site of row.
proc spare_fits {row site width} {
  if {$row < 0 || $row >= $::row_count || $site < 0 || $site + $width > $::site_count} {
    return 0
  }
  return [expr {[string first 0 [string range $::site_map($row) $site [expr {$site + $width - 1}]]] < 0}]
}

# The free place nearest to (x y) for a cell of width sites, searched outward row by row up to
# reach database units. Returns {row site} or an empty list.
proc spare_nearest {x y width reach} {
  set target_row [spare_row_index $y]
  set target_site [expr {int(round(($x - $::site_x0) / double($::site_width))) - $width / 2}]
  set best {}
  set best_cost {}
  set row_reach [expr {int(ceil($reach / double($::site_height)))}]
  set site_reach [expr {int(ceil($reach / double($::site_width)))}]
  for {set offset 0} {$offset <= $row_reach} {incr offset} {
    set row_cost [expr {$offset * $::site_height}]
    if {$best_cost ne "" && $row_cost - $::site_height > $best_cost} {
      break
    }
    foreach row [lsort -unique [list [expr {$target_row - $offset}] [expr {$target_row + $offset}]]] {
      if {$row < 0 || $row >= $::row_count} {
        continue
      }
      for {set step 0} {$step <= $site_reach} {incr step} {
        set cost [expr {$row_cost + $step * $::site_width}]
        if {$best_cost ne "" && $cost >= $best_cost} {
          break
        }
        foreach site [lsort -unique [list [expr {$target_site - $step}] [expr {$target_site + $step}]]] {
          if {[spare_fits $row $site $width]} {
            set best [list $row $site]
            set best_cost $cost
            break
          }
        }
      }
    }
  }
  return $best
}

# Takes the sites, so that no later cell lands on them, and returns the cell's origin and orientation.
proc spare_take {row site width} {
  set ::site_map($row) [string replace $::site_map($row) $site [expr {$site + $width - 1}] [string repeat 0 $width]]
  return [list [expr {$::site_x0 + $site * $::site_width}] [expr {$::site_y0 + $row * $::site_height}] $::row_orient($row)]
}
