set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net, the port being unread in the RTL
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# each DFFHQNx1..x3 becomes the SDFH of its size and Vt under the same name, so registers keep
# their names for equivalence and crossings; both have QN only, so data polarity is unchanged
set swapped 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![string match DFFHQN* $master_name]} {
      error "scan_replace: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no SDFHx${size}_ASAP7_75t_$vt in the libraries"
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en

  incr swapped
  dict incr counts "$master_name -> [$scan_master getName]"
}

global_connect

dict for {pair count} $counts {
  puts "scan_replace: $count x $pair"
}
puts "scan_replace: $swapped flops replaced"
