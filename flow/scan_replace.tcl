# Scan flops: every DFFHQN/DFFLQN becomes its SDFH/SDFL twin, except the first stage of each mctf_sync
source flow/settings.tcl
set build $::env(BUILD)

# A bare database without the timer, which would otherwise follow every one of
# the thousands of edits and take half an hour at this size
set db [odb::dbDatabase_create]
odb::read_db $db $build/2_floorplan.odb
set block [[$db getChip] getBlock]
set scan_enable [[$block findBTerm scan_en] getNet]

# SI loops back to the flop's own QN until the chains are stitched after placement, which
# keeps shift mode timed without a constant net that fans out to every flop.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set name [$inst getName]
  if {[regexp $sync_first_stage $name]} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  set scan [odb::dbInst_create $block [$db findMaster $twin] ${name}_scan]
  odb::dbInst_destroy $inst
  $scan rename $name
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
puts "scan: $swapped flops replaced, $kept synchronizer first stages kept"

odb::write_db $db $build/2_scan.odb
