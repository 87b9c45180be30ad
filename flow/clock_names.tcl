# Clock tree names

# Name the tree's buffers without a hierarchy divider
# The tree builder names a gated subtree's buffers after the gate's output net, which gives
# top-level names with an escaped divider, such as
# clkbuf_3_2__f_u_ingress2\/g_entry\[0\].g_group\[3\].group_clk. SDF readers take the divider
# for hierarchy: in a trial on run 18's routed layout the hand-off's annotated SDF copy missed
# 746 cell arcs of these 756 buffers, and the hand-off check failed.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set divider [string first / $name]
  if { $divider < 0 } {
    continue
  }
  set top [string trimright [string range $name 0 [expr { $divider - 1 }]] "\\"]
  if { [[ord::get_db_block] findModInst $top] != "NULL" } {
    continue
  }
  set new [string map [list "\\/" _ / _] $name]
  if { ![$inst rename $new] } {
    utl::error FLW 974 "Cannot rename $name to $new."
  }
  incr renamed
}
puts "Clock cells renamed without a hierarchy divider: $renamed"
