source [file dirname [info script]]/setup.tcl

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(SRCH_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CHANGE
# The new nets in highlight group 0, the nets that gained a branch in group 1, and the cells that
# came into use in group 2, over an area around them with a margin of 20 um.
set new {}
set gained {}
set cells {}
set file [open $::env(SRCH_ROUTE_NETS)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line kind name anchor pins
  switch $kind {
    whole {
      if {![string match spare_tie_* $name]} {
        lappend new $name
      }
    }
    branch {
      lappend gained $name
      foreach pin $pins {
        lappend cells [lindex [split $pin /] 0]
      }
    }
  }
}
close $file
set box {}
foreach name $new {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    lappend cells [[$iterm getInst] getName]
  }
}
set cells [lsort -unique $cells]
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  set cell_box [$inst getBBox]
  if {$box eq ""} {
    set box [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$cell_box xMin])}] [expr {min($y0, [$cell_box yMin])}] \
      [expr {max($x1, [$cell_box xMax])}] [expr {max($y1, [$cell_box yMax])}]]
  }
}
lassign $box x0 y0 x1 y1
set margin [expr {20 * $units}]
set area [list [expr {($x0 - $margin) / double($units)}] [expr {($y0 - $margin) / double($units)}] \
  [expr {($x1 + $margin) / double($units)}] [expr {($y1 + $margin) / double($units)}]]
puts "picture: [llength $new] new nets, [llength $gained] branches, [llength $cells] cells, area $area um"

proc draw_pictures {} {
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::new {
    gui::highlight_net $name 0
  }
  foreach name $::gained {
    gui::highlight_net $name 1
  }
  foreach name $::cells {
    gui::highlight_inst $name 2
  }
  set out $::env(SRCH_OUT)
  file mkdir $out
  save_image -area $::area -width 1600 $out/srch_revc_metal_change.png
}
gui::show draw_pictures false
