source [file dirname [info script]]/setup.tcl
open_design
set block [ord::get_db_block]

# LIMITS
set insertion_limit 3.0
set skew_limit 0.6
if {[info exists ::env(SRCH_CLOCK_LIMITS)] && $::env(SRCH_CLOCK_LIMITS) ne ""} {
  lassign $::env(SRCH_CLOCK_LIMITS) insertion_limit skew_limit
}

# PARASITICS
# Routed: the extracted SPEF. Placed: the placement estimate, which the output says.
set_propagated_clock [all_clocks]
if {[info exists ::env(SRCH_SPEF)] && $::env(SRCH_SPEF) ne ""} {
  read_spef $::env(SRCH_SPEF)
  set source "extracted parasitics ([file tail $::env(SRCH_SPEF)])"
} else {
  estimate_parasitics -placement
  set source "placement estimate, not extracted"
}

# SINKS
# Every flip-flop clock pin and every SRAM clock pin that clk_core reaches. Clock gates are left out,
# because they sit above their own flops by design.
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin_name A_CLK
  } elseif {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
    set pin_name CLK
  } else {
    continue
  }
  set pin [get_pins -quiet "[get_full_name [sta::db_to_sta_inst $inst]]/$pin_name"]
  if {$pin eq ""} {
    puts "clock figures: FAIL, [$inst getName] ([$master getName]) has no $pin_name pin"
    exit 1
  }
  lappend sinks $pin [$master isBlock]
}

# LATENCY
# report_arrival gives "(clk_core ^) r EARLY:LATE" for a rising clock edge. The late arrival is the
# insertion delay, and skew is the spread of late arrivals. The spread from earliest early to latest
# late, which holds the 5% derates too, is printed beside it.
set failed 0
set counted {}
foreach scene [sta::scenes] {
  set corner [$scene name]
  set early_times {}
  set late_times {}
  set flops 0
  set srams 0
  set unclocked {}
  foreach {pin is_sram} $sinks {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      if {![regexp {\(pclk \^\) r [-0-9.]+:[-0-9.]+} $text]} {
        lappend unclocked [get_full_name $pin]
      }
      continue
    }
    lappend early_times $early
    lappend late_times $late
    if {$is_sram} {
      incr srams
    } else {
      incr flops
    }
  }
  # A clock pin that neither clock reaches would drop out of the figures unseen.
  if {[llength $unclocked]} {
    puts "FAIL $corner: [llength $unclocked] clock pins reached by no clock, such as [lindex $unclocked 0]"
    set failed 1
  }
  if {![llength $late_times]} {
    puts "FAIL $corner: clk_core reaches no flip-flop or SRAM clock pin"
    set failed 1
    continue
  }
  set insertion [tcl::mathfunc::max {*}$late_times]
  set shortest [tcl::mathfunc::min {*}$late_times]
  set skew [expr {$insertion - $shortest}]
  set spread [expr {$insertion - [tcl::mathfunc::min {*}$early_times]}]
  set verdict PASS
  if {$insertion > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    set failed 1
  }
  puts [format "%s %-5s clk_core %5d flops %2d SRAMs  insertion %.3f ns (limit %.2f)  skew %.3f ns (limit %.2f)  shortest %.3f  with derates %.3f" \
    $verdict $corner $flops $srams $insertion $insertion_limit $skew $skew_limit $shortest $spread]
  lappend counted $corner
}

# Every corner of the session must have been measured.
foreach corner {slow typ fast} {
  if {$corner ni $counted} {
    puts "FAIL $corner: not measured"
    set failed 1
  }
}
puts "clock figures from the $source"
if {$failed} {
  puts "clock figures: FAIL"
  exit 1
}
puts "clock figures: PASS"
