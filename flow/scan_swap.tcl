# Scan flop swap

# Find the synchronizer instances
# Slang names each module after its instance (wdb_sync$shiraz_wdb.u_cdc...), so the
# pattern matches the module name up to the dollar sign.
source [file join [file dirname [info script]] hierarchy.tcl]
set synchronizers [module_instances $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME) \
  {^wdb_(reset_)?sync(\$|$)}]
puts "Synchronizer instances kept out of scan: [llength $synchronizers]"
foreach path $synchronizers {
  puts "  $path"
}

# Swap each remaining DFFHQN for the SDFH of the same drive and threshold voltage
# Lane launch flops stay plain, because their clock gate holds them in shift. SE joins
# scan_en now, so that placement sees its load, and SI stays open until the chains are
# stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 921 "Net scan_en not found."
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavor] } {
    continue
  }
  set name [$inst getName]
  set excluded [string match "u_lane*" $name]
  foreach path $synchronizers {
    if { [string first "$path/" $name] == 0 } {
      set excluded 1
    }
  }
  if { $excluded } {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}
puts "Scan flops: $swapped swapped to SDFH, $kept plain flops kept in synchronizers and lanes."
