# Technology, cells and macros for the stages that repair at two corners: SS for setup and
# FF for hold. The SRAMs have a typical view only, which serves both.
source flow/settings.tcl

set build $::env(BUILD)
set_thread_count $::env(THREADS)

# The kit's Liberty has timing groups on output pins, which OpenSTA reports and skips
suppress_message STA 1212

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

set fast_libs {}
foreach vt $vt_flavors {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend fast_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]]
  }
}
define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner ff $lib
}

# The detailed placer treats every region as a fence. Before each legalization, the new cells
# that lie inside the register file region join its group, or they find no site (DPL-0036).
proc legalize {{stage legalize}} {
  set block [ord::get_db_block]
  set region [$block findRegion regfile]
  set group [lindex [$region getGroups] 0]
  set region_box [lindex [$region getBoundaries] 0]
  set core [$block getCoreArea]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
    if {[string match u_regfile/* [$inst getName]] ||
        ($x >= [$region_box xMin] && $x < [$region_box xMax] && $y >= [$region_box yMin] && $y < [$region_box yMax])} {
      $group addInst $inst
      incr joined
    }
  }
  puts "$stage: $joined cells joined the register file group"
  detailed_placement
}
