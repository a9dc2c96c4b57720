# Clock tree insertion delay, skew and cells at SS and FF
source flow/settings.tcl

if {![info exists ::env(LAYOUT_DB)]} {
  puts "FAIL LAYOUT_DB is not set"
  exit 1
}
set odb $::env(LAYOUT_DB)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set max_skew_ps [expr {[info exists ::env(MAX_SKEW_PS)] ? $::env(MAX_SKEW_PS) : ""}]
if {$max_skew_ps ne "" && ![string is double -strict $max_skew_ps]} {
  puts "FAIL MAX_SKEW_PS must be a number of ps, not '$max_skew_ps'"
  exit 1
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# The kit's Liberty has timing groups on output pins, which OpenSTA reports and skips
suppress_message STA 1212

# Corners as in clock tree synthesis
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

read_db $odb
set block [ord::get_db_block]

# Parasitics
# A SPEF read without a corner annotates only the first one, so it is read for each.
if {$spef ne ""} {
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  set wires "parasitics from [file tail $spef]"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "parasitics estimated from placement"
}

set ::clock_tree_built 1
read_sdc $sdc_file

# Tree cells, found by walking each clock from its port through buffers, inverters and clock gates.
# A cell whose output is left open is a balancing load of the tree builder, not a stage.
set tree {}
foreach clock [sta::all_clocks] {
  set name [sta::get_name $clock]
  dict set tree $name {buffers 0 inverters 0 gates 0 loads 0 sinks 0 drivers {}}
  set pending {}
  foreach source [$clock sources] {
    set port [$block findBTerm [sta::get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend pending [$port getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|ICG)} $master -> kind]} {
        dict with tree $name { incr sinks }
        continue
      }
      set output ""
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set output $out
        }
      }
      if {$output eq ""} {
        dict with tree $name { incr loads }
        continue
      }
      set key [dict get {BUF buffers INV inverters CKINV inverters ICG gates} $kind]
      dict with tree $name {
        incr $key
        lappend drivers [string map {\\ {}} "[$inst getName]/[[$output getMTerm] getName]"]
      }
      lappend pending [$output getNet]
    }
  }
}

# Clock nets without parasitics
# The SPEF must fit this database, or the tree would be timed with pin loads only.
set unannotated {}
if {$spef ne ""} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set listing [utl::redirectStringEnd]
  set open_drivers {}
  foreach line [split $listing \n] {
    if {[string match " *" $line]} {
      dict set open_drivers [string map {\\ {}} [string trim $line]] 1
    }
  }
  dict for {name cells} $tree {
    foreach driver [dict get $cells drivers] {
      if {[dict exists $open_drivers $driver]} {
        lappend unannotated $driver
      }
    }
  }
}

# Arrival at each sink's active edge, midway between early and late, split into registers and SRAMs
set macro_cells [::clock_arrival::macros]
set arrivals {}
set sram_arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set kind [expr {[[[$pin instance] cell] name] in $macro_cells ? "srams" : "registers"}]
    dict for {corner time} $corners {
      dict lappend arrivals [list $clock $corner $kind] [expr {$time * 1e12}]
      if {$kind eq "srams"} {
        dict set sram_arrivals [string map {\\ {}} [sta::get_full_name $pin]] $corner [expr {$time * 1e12}]
      }
    }
  }
}

# Table
set report_lines {}
lappend report_lines "Clock tree of [file tail $odb], $wires, in ps" ""
lappend report_lines [format "%-6s %-6s %9s %8s %8s %8s %8s %6s %8s %8s %8s" \
  clock corner registers min mean max skew srams min mean max]
set failures {}
set sram_sinks 0
foreach clock [lsort [dict keys $tree]] {
  foreach corner {ss ff} {
    set line [format "%-6s %-6s" $clock $corner]
    foreach kind {registers srams} {
      set times {}
      if {[dict exists $arrivals [list $clock $corner $kind]]} {
        set times [dict get $arrivals [list $clock $corner $kind]]
      }
      if {![llength $times]} {
        append line [format [expr {$kind eq "registers" ? " %9d %8s %8s %8s %8s" : " %6d %8s %8s %8s"}] 0 - - - -]
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$kind eq "registers"} {
        set skew [expr {$high - $low}]
        append line [format " %9d %8.1f %8.1f %8.1f %8.1f" [llength $times] $low $mean $high $skew]
        if {$max_skew_ps ne "" && $skew > $max_skew_ps} {
          lappend failures [format "%s at %s has %.1f ps of skew, above %s ps" $clock $corner $skew $max_skew_ps]
        }
      } else {
        append line [format " %6d %8.1f %8.1f %8.1f" [llength $times] $low $mean $high]
        if {$corner eq "ss"} {
          incr sram_sinks [llength $times]
        }
      }
    }
    lappend report_lines $line
  }
}

lappend report_lines "" [format "%-6s %7s %9s %9s %6s %12s" clock sinks buffers inverters gates dummy_loads]
foreach clock [lsort [dict keys $tree]] {
  dict with tree $clock {
    lappend report_lines [format "%-6s %7d %9d %9d %6d %12d" $clock $sinks $buffers $inverters $gates $loads]
    set timed 0
    foreach corner {ss ff} {
      set count 0
      foreach kind {registers srams} {
        if {[dict exists $arrivals [list $clock $corner $kind]]} {
          incr count [llength [dict get $arrivals [list $clock $corner $kind]]]
        }
      }
      set timed [expr {max($timed, $count)}]
    }
    if {!$timed} {
      lappend failures "$clock reaches no register"
    } elseif {$timed != $sinks} {
      lappend failures "$clock has $sinks sinks on its tree, but $timed of them have an arrival"
    }
    if {$buffers + $inverters == 0} {
      lappend failures "$clock has no clock tree"
    }
  }
}

lappend report_lines "" [format "%-28s %8s %8s" "SRAM clock pin" ss ff]
foreach pin [lsort [dict keys $sram_arrivals]] {
  set line [format %-28s $pin]
  foreach corner {ss ff} {
    if {[dict exists $sram_arrivals $pin $corner]} {
      append line [format " %8.1f" [dict get $sram_arrivals $pin $corner]]
    } else {
      append line [format " %8s" -]
    }
  }
  lappend report_lines $line
}

# Every SRAM clock pin on a tree
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$sram_sinks != $macro_count} {
  lappend failures "$sram_sinks of the $macro_count SRAM clock pins have an arrival"
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] clock nets have no parasitics in the SPEF, among them [join [lrange $unannotated 0 2] {, }]"
}

foreach failure $failures {
  lappend report_lines "FAIL $failure"
}
if {$max_skew_ps ne "" && ![llength $failures]} {
  lappend report_lines "" "skew within $max_skew_ps ps"
}
set text [join $report_lines \n]
puts $text
if {[info exists ::env(REPORT)]} {
  set stream [open $::env(REPORT) w]
  puts $stream $text
  close $stream
}
if {[llength $failures]} {
  exit 1
}
