source [file dirname [info script]]/setup.tcl

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(SRCH_IN)

# VIEW
# The display controls work only inside the viewer, which runs without a screen here.
# Signal wires, names and the Metal1 rails stay hidden: at a few microns a pixel the rails, 3.78 um
# apart, paint over everything. The cells show as their placement density, over the SRAMs and the
# Metal5 and TopMetal1 straps.
proc draw_pictures {} {
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Layers/Metal1" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set out $::env(SRCH_OUT)
  file mkdir $out
  save_image -width 2400 $out/srch.png
  save_image -width 640 $out/srch_small.png
}
gui::show draw_pictures false
