# RULES
# Each corner takes its own RC: maximum at slow, nominal at typical, minimum at fast. A rules file
# holds a single model, so define_process_corner always selects model 0.
set rules_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
set corners {slow max typ nom fast min}
foreach {corner rc} $corners {
  if {![file readable $rules_dir/ihp-sg13g2.$rc.magic.rules]} {
    error "extraction rules ihp-sg13g2.$rc.magic.rules are missing from $rules_dir"
  }
}

# DESIGN
if {![file readable $::env(SRCH_IN)]} {
  error "routed database $::env(SRCH_IN) is missing"
}
read_db $::env(SRCH_IN)

# EXTRACTION
set out $::env(SRCH_OUT)
file mkdir $out
foreach {corner rc} $corners {
  define_process_corner -ext_model_index 0 $rc
  extract_parasitics -ext_model_file $rules_dir/ihp-sg13g2.$rc.magic.rules
  write_spef $out/$corner.spef
}
