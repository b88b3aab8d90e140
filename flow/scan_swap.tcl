source flow/settings.tcl
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# TWINS
set twins {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set twin ""
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_* $master]} {
      set twin [string map [list $plain $scan] $master]
    }
  }
  if {$twin ne ""} {
    lappend twins $inst $twin
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend unscanned [$inst getName]
  }
}

# SWAP
# The scan flop has two more pins than its plain twin, so odb refuses swapMaster. Each flop is
# rebuilt under its own name on the same nets instead, with SE on scan_en and SI left for the stitch.
set count {}
foreach {inst scan_master} $twins {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_plain
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  dict incr count $scan_master
}

puts "scan swap: [dict size $count] kinds, [tcl::mathop::+ 0 {*}[dict values $count]] flops: $count"
if {[llength $unscanned]} {
  puts "scan swap: [llength $unscanned] registers have no scan twin, such as [lrange $unscanned 0 4]"
}
