# TRIAL START
# B base without its pool: the database on which the pool was planned. A trial of the merge rule on
# it places the patch and its repairs where the pool's targeted part stands.
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
open_design
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_tie_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
puts "trial start: $removed pool cells taken out"
file mkdir $::env(SRCH_OUT)
write_db $::env(SRCH_OUT)/trial_start.odb
