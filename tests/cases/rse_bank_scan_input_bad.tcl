# Partition database with a scan input on a data pin and a scan enable cut

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Find the first scan flop on scan_in[0], through any buffers
set scan_net [[$block findBTerm {scan_in[0]}] getNet]
set pending [list $scan_net]
set first ""
while {$first eq "" && [llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first [$iterm getInst]
      break
    }
    if {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
if {$first eq ""} {
  error "scan_in\[0\] reaches no SI pin through buffers"
}

# Move another flop's D pin onto scan_in[0]
foreach inst [$block getInsts] {
  if {$inst ne $first && [string match SDFH* [[$inst getMaster] getName]]} {
    set data [$inst findITerm D]
    $data disconnect
    $data connect $scan_net
    puts "data pin of [$inst getName] moved onto scan_in\[0\]"
    break
  }
}

# Drive the first flop's scan enable from test_mode
set enable [$first findITerm SE]
$enable disconnect
$enable connect [[$block findBTerm test_mode] getNet]
puts "scan enable of [$first getName] moved onto test_mode"

write_db $::env(CASE_OUT)
