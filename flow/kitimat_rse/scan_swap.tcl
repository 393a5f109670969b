# kitimat_rse scan flop swap

source $::env(PROJECT_ROOT)/flow/kitimat_rse/settings.tcl

read_db $::env(TOP_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every plain flop by its scan twin of the same drive and threshold
# The twin has more pins, which swapMaster refuses, so a new instance takes
# the name and the nets of the old one. Scan inputs stay open until stitching.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x\d+)_(ASAP7_75t_\w+)$} $master -> plain flavor]} {
    continue
  }
  if {![dict exists $scan_flop_map $plain]} {
    error "[$inst getName]: $master has no scan twin"
  }
  set twin [$db findMaster "[dict get $scan_flop_map $plain]_$flavor"]
  set name [$inst getName]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops for scan flops"

write_db $::env(TOP_OUT)
