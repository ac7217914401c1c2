source [file dirname [info script]]/setup.tcl

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(SRCH_IN)

# SPARES
# A spare is used when its output drives a net. Ties hold the unused ones and are left unmarked.
set used {}
set unused {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_tie_* $name]} {
    continue
  }
  set driving 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driving 1
    }
  }
  lappend [expr {$driving ? "used" : "unused"}] $name
}
puts "spares: [llength $used] used, [llength $unused] unused"

# VIEW
# Only the SRAMs and the spares are drawn: used spares in highlight group 0, unused ones in group 1.
# The east region, where the targeted part stands beside the path list, follows at a larger scale.
# The close-up's area in um, revision A's east region unless SRCH_PICTURE_AREA gives another.
set east_area {2150 650 2597 1150}
if {[info exists ::env(SRCH_PICTURE_AREA)] && $::env(SRCH_PICTURE_AREA) ne ""} {
  set east_area $::env(SRCH_PICTURE_AREA)
}
proc draw_pictures {} {
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::used {
    gui::highlight_inst $name 0
  }
  foreach name $::unused {
    gui::highlight_inst $name 1
  }
  set out $::env(SRCH_OUT)
  file mkdir $out
  save_image -width 1200 $out/srch_spares.png
  save_image -area $::east_area -width 800 $out/srch_spares_east.png
}
gui::show draw_pictures false
