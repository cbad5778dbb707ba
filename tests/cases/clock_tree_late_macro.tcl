# Clock tree with one late and slow macro clock pin

# The tree is a scratch build on a copy of the placed database, so the check sees a propagated clock.
# A chain of small buffers then feeds one data macro's clock pin from the far corner of the die.
set platform $::env(CASE_PLATFORM)
set library $platform/lib/NLDM
set chain_length 12

# read the slow corner
foreach pattern {AO INVBUF OA SEQ SIMPLE} {
  foreach threshold {LVT SLVT} {
    foreach file [glob $library/asap7sc7p5t_${pattern}_${threshold}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $library/$macro.lib
}
read_db $::env(CASE_ODB)
read_sdc $::env(CASE_SDC)
source $platform/setRC.tcl
puts "case: read $::env(CASE_ODB)"

# build a tree
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable
puts "case: clock tree built"

# cut the first data macro's clock pin from the tree
set block [ord::get_db_block]
set macro [$block findInst {g_entry\[0\].u_data/u_macro}]
set clock_pin [$macro findITerm clk]
set net [$clock_pin getNet]
$clock_pin disconnect

# feed it through a buffer chain that ends at the far corner of the die
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set die [$block getDieArea]
lassign [$macro getLocation] macro_x macro_y
for {set index 0} {$index < $chain_length} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master "case_late_buffer_$index"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "case_late_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if {$index == $chain_length - 1} {
    $buffer setLocation [expr {[$die xMax] - 4000}] [expr {[$die yMin] + 4000}]
  } else {
    $buffer setLocation $macro_x [expr {$macro_y - 2000}]
  }
  $buffer setPlacementStatus PLACED
}
$clock_pin connect $net
puts "case: [$macro getName] clock pin behind $chain_length buffers from the far corner"

# write the altered copy
write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT)"
