# Every LVT logic cell swapped to its SLVT twin

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name] && ![string match TAPCELL* $name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "case: swapped $swapped cells to SLVT"
