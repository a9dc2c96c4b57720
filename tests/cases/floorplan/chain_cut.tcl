# Bad input: the placed database with scan chain 3 cut at its hundredth flop, whose SI is looped back to its own QN
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# First scan input downstream of a net, through buffers and inverters
proc next_scan_input {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  error "no scan input downstream of [$net getName]"
}

set scan_input [next_scan_input [[$block findBTerm "scan_in\[3\]"] getNet]]
for {set step 1} {$step < 100} {incr step} {
  set scan_input [next_scan_input [[[$scan_input getInst] findITerm QN] getNet]]
}
set flop [$scan_input getInst]
$scan_input disconnect
$scan_input connect [[$flop findITerm QN] getNet]
puts "chain 3 cut at [$flop getName]"
write_db $::env(BAD_DB)
