# TRIAL RESULT
# The cells that the patch and its repairs would add, with their places, every net whose pins
# changed, and the cells that the patch leaves dead. A metal-only step maps this onto the spare pool.
set result [open $out/trial.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $start_places [$inst getName]] || $master in $fill_cells} {
    continue
  }
  lassign [center $inst] x y
  puts $result [list cell [$inst getName] $master $x $y]
}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
  puts $result [list net $name $pins]
}
foreach name $eco_removed {
  puts $result [list removed $name]
}
foreach inst $locked {
  lassign [dict get $start_places [$inst getName]] location orient master
  if {[[$inst getMaster] getName] ne $master} {
    puts $result [list resized [$inst getName] $master [[$inst getMaster] getName]]
  }
}
close $result
estimate_parasitics -placement
foreach scene [sta::scenes] {
  puts [format "trial %-5s setup worst %7.3f ns, hold worst %7.3f ns" [$scene name] \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
