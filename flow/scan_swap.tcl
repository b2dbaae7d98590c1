# Every DFFHQN becomes the SDFHx1 of its Vt by a new instance of the same
# name, since swapMaster refuses masters with more pins (ODB-0045). SI rides
# on the flop's own D until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_enable_port [$block findBTerm scan_enable]
if {$scan_enable_port eq "NULL"} {
  error "scan_swap: no scan_enable port"
}
set scan_enable [$scan_enable_port getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt
  set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFHx1"

# Only the reset synchronizers' DFFASRHQNx1 stages may stay, since they are
# kept out of the chains.
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQNx1_} $master] && [regexp {\.u_stage[12]$} [$inst getName]]} {
    continue
  }
  if {[regexp {^(DFF|ASYNC_DFF|SDFL|DHL|DLL)} $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left] > 0} {
  error "scan_swap: [llength $left] flops left without scan: [lrange $left 0 9]"
}
