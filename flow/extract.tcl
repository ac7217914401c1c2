# RULES
# The nominal extraction uses the rules that the sign-off extraction uses. The kit's own min, nom and
# max rules read about 2.7 times that capacitance in absolute terms, so they only set the spread:
# each corner's SPEF is the nominal one scaled by the kit's max/nom (slow) or min/nom (fast) ratio.
set nominal_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set spread_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
foreach rules [list $nominal_rules $spread_dir/ihp-sg13g2.max.magic.rules $spread_dir/ihp-sg13g2.nom.magic.rules \
    $spread_dir/ihp-sg13g2.min.magic.rules] {
  if {![file readable $rules]} {
    error "extraction rules $rules are missing"
  }
}

# DESIGN
if {![file readable $::env(SRCH_IN)]} {
  error "routed database $::env(SRCH_IN) is missing"
}
read_db $::env(SRCH_IN)

# EXTRACTION
set out $::env(SRCH_OUT)
file mkdir $out/spread
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $nominal_rules
write_spef $out/spread/calibrated.spef
foreach rc {max nom min} {
  extract_parasitics -ext_model_file $spread_dir/ihp-sg13g2.$rc.magic.rules
  write_spef $out/spread/$rc.spef
}

# CORNERS
puts [exec python3 [file dirname [info script]]/corner_spef.py $out/spread $out]
