# Supply connections

# Connect every instance to VDD and VSS, kept cells included
# global_connect skips dont_touch instances (the lane clock gates and the wdclk stages),
# so their flag is cleared around it and set again.
set kept_instances {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend kept_instances $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept_instances {
  $inst setDoNotTouch 1
}
