# Chain 3 cut at its hundredth flop, whose scan input is left open

set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[3]}] getNet]
for {set index 0} {$index < 100} {incr index} {
  set scan_input ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set scan_input $iterm
    }
  }
  if {$scan_input eq ""} {
    error "case: chain 3 ends after $index flops"
  }
  set net [[[$scan_input getInst] findITerm QN] getNet]
}
$scan_input disconnect
puts "case: scan input of [[$scan_input getInst] getName] left open"
