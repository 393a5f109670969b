# Bank database with one macro off its edge

read_db $::env(BANK_IN)

# Move the macro of beat 2 one micron away from the east edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match u_ram2* [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - 1000}] [$box yMin]
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName] 1 um west"
  }
}

write_db $::env(BANK_OUT)
