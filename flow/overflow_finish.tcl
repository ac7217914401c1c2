source [file dirname [info script]]/setup.tcl
set out $::env(SRCH_OUT)
file mkdir $out
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# DESIGN
# The spliced DEF holds stepping C's cells and wiring with the new connections.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(SRCH_SPLICED_DEF)
source $platform/setRC.tcl
read_constraints $::env(SRCH_SDC)
set block [ord::get_db_block]

# The signal layers of the start, which the DEF does not carry.
set settings [open $::env(SRCH_SETTINGS)]
regexp {"signal_layers": \["(\S+)", "(\S+)"\]} [read $settings] -> lowest highest
close $settings
set_routing_layers -signal $lowest-$highest

# CHECKS
set faults {}
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas} {
  lappend faults "$antennas antenna violations"
}
drt::check_drc -output_file $out/drc.rpt
set file [open $out/drc.rpt]
set text [read $file]
close $file
set markers [regexp -all -line {^\s*violation type:} $text]
if {$markers} {
  lappend faults "$markers router DRC markers"
} elseif {[string trim $text] ne ""} {
  lappend faults "a DRC report that names no violation type"
}
set wiring [check_wiring]
if {$wiring} {
  lappend faults "$wiring wiring faults"
}

# Every net with loads must have wiring, the new ones included.
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr open_nets
    puts "unrouted: [$net getName]"
  }
}
if {$open_nets} {
  lappend faults "$open_nets nets without wiring"
}

# DATABASE AND NETLIST
save_stage
write_verilog -remove_cells $fill_cells $out/srch.v
write_sdc $out/srch.sdc

set line "routing checks: $antennas antenna, $markers DRC, $wiring wiring, $open_nets unrouted"
set report [open $out/finish.txt w]
puts $report $line
close $report
puts $line
if {[llength $faults]} {
  error "overflow stage: [join $faults {, }]"
}
