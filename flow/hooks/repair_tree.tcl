# Clock tree repair hook

# find the leaves of the ungated core clock
set block [ord::get_db_block]
set tree_nets [list [$block findNet clk]]
set leaf_drivers {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach load [[lindex $tree_nets $index] getITerms] {
    if {![$load isInputSignal] || ![string match BUF* [[[$load getInst] getMaster] getName]]} continue
    set output [[$load getInst] findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    lappend tree_nets [$output getNet]
    if {[string match clkbuf_leaf_* [[$load getInst] getName]]} {
      lappend leaf_drivers $output
    }
  }
}
puts "clock tree: [llength $tree_nets] clk nets, [llength $leaf_drivers] leaves"

# hang the registers that the tree builder left on branch nets on the nearest leaf of their tree
# A register on a branch net shares it with the next level's buffers, and the branch's long wire
# set its clock slew (93.8 ps at TT on u_dep/s4_mask[3] in run 13, against 60 ps).
# A branch net drives a tree buffer and a leaf net drives none. The tree builder names leaf nets
# clknet_leaf_N_TREE or clknet_N_M__leaf_TREE, but on run 16's placement the last level of the hclk
# register tree was clknet_4_N_0_hclk_regs, so leaves are told by what they drive, not by name.
proc tree_name {net_name} {
  regsub {^clknet_(leaf_)?([0-9]+_+)*(leaf_)?} $net_name {}
}

proc tree_leaves_and_branch_sinks {root} {
  set nets [list $root]
  set leaves {}
  set branch_sinks {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set sinks {}
    set branch 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          set branch 1
        }
      } elseif {![string match clkload* [$inst getName]]} {
        lappend sinks $load
      }
    }
    if {$branch} {
      lappend branch_sinks {*}$sinks
    } elseif {$net ne $root} {
      lappend leaves $net
    }
  }
  return [list $leaves $branch_sinks]
}

# hang the clock pins that the tree builder left unconnected on the nearest leaf of their tree
# On run 14's placement one split clock gate's clock pin was on clk before clock_tree_synthesis
# and on no net after it, which left its three registers unclocked.
foreach sink $::clock_port_sinks {
  lassign $sink inst_name pin_name root_name
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  if {[$pin getNet] ne "NULL"} continue
  set tree [expr {[string match ICG* [[[$pin getInst] getMaster] getName]] ? $root_name : "${root_name}_regs"}]
  lassign [[$pin getInst] getLocation] pin_x pin_y
  set best_distance inf
  foreach leaf [lindex [tree_leaves_and_branch_sinks [$block findNet $root_name]] 0] {
    if {[tree_name [$leaf getName]] ne $tree} continue
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_leaf $leaf
    }
  }
  if {$best_distance eq "inf"} {
    error "clock tree: no leaf of tree $tree for the unconnected clock pin $inst_name/$pin_name"
  }
  $pin connect $best_leaf
  puts "clock tree: $inst_name/$pin_name was left unconnected by the tree builder, hung on leaf net\
    [$best_leaf getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its buffer"
}

foreach root_name {clk hclk} {
  lassign [tree_leaves_and_branch_sinks [$block findNet $root_name]] leaves branch_sinks
  foreach pin $branch_sinks {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    set branch [[$pin getNet] getName]
    set best_distance inf
    foreach leaf $leaves {
      if {[tree_name [$leaf getName]] ne [tree_name $branch]} continue
      lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_leaf $leaf
      }
    }
    if {$best_distance eq "inf"} {
      error "clock tree: no leaf of tree [tree_name $branch] for [[$pin getInst] getName] on $branch"
    }
    $pin disconnect
    $pin connect $best_leaf
    puts "clock tree: [[$pin getInst] getName] moved from branch net $branch to leaf net\
      [$best_leaf getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its buffer"
  }
  puts "clock tree: [llength $branch_sinks] sinks on branch nets of the $root_name tree moved to a leaf"
}

# hang each SRAM clock pin on the nearest free leaf
# One SRAM a leaf keeps the leaf's slew within the clock slew limit.
set sram_buffers 0
foreach pin $::sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best_distance inf
  foreach driver $leaf_drivers {
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_driver $driver
    }
  }
  set leaf_drivers [lsearch -all -inline -not -exact $leaf_drivers $best_driver]
  if {$::env(CLOCK_SRAM_LEVELS) == 0} {
    $pin connect [$best_driver getNet]
    puts "clock tree: [[$pin getInst] getName] clocked from [[$best_driver getNet] getName],\
      [format %.1f [expr {$best_distance / 1000.0}]] um from its buffer"
    continue
  }

  # clock the SRAM from a buffer of its own on a net above the leaf
  # The SRAM models hold every input 50 ps at each corner, which the write data met only with
  # hold buffers, so the SRAM is clocked ahead of the flops that drive it.
  for {set level 0} {$level < $::env(CLOCK_SRAM_LEVELS)} {incr level} {
    set net [[[$best_driver getInst] findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set best_driver $iterm
      }
    }
  }
  set buffer [odb::dbInst_create $block [[$best_driver getInst] getMaster] clkbuf_sram_$sram_buffers]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set sram_net [odb::dbNet_create $block clknet_sram_$sram_buffers]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  puts "clock tree: [[$pin getInst] getName] clocked from [$net getName] through clkbuf_sram_$sram_buffers,\
    $::env(CLOCK_SRAM_LEVELS) levels above the leaf [format %.1f [expr {$best_distance / 1000.0}]] um away"
  incr sram_buffers
}
if {$sram_buffers} {
  global_connect
}

# keep each leaf's flops together in their scan chain
source [file join [file dirname [info script]] .. scan.tcl]
scan_regroup_chains $::env(SCAN_CHAINS) $::env(SCAN_SYNC_FIRST)

# clock each lockup latch from the leaf of the flop that launches into it
foreach latch [$block getInsts] {
  if {![string match scan_lockup_latch_* [$latch getName]]} continue
  foreach iterm [[[$latch findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [[[$iterm getInst] findITerm CLK] getNet]
      [$latch findITerm CLK] connect $leaf
      puts "clock tree: [$latch getName] clocked from [$leaf getName], the leaf of [[$iterm getInst] getName]"
    }
  }
}

# stop if any register, latch or clock gate clock pin is left without a net
set unclocked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] && ![string match SDF* $master] && ![string match DFF* $master] && ![string match DLL* $master]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] eq "NULL"} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked]} {
  error "clock tree: [llength $unclocked] clock pins without a net: [lrange $unclocked 0 9]"
}

# read the constraints again with the tree built
# Port budgets count from the register nearest the mean clock arrival, which exists only now. The
# wires are estimated first: chosen from the tree's cells alone, run 42's reference register read
# 64.6 ps above the mean at global route, and every input path lost that much there.
estimate_parasitics -placement
set ::clock_tree_built 1
foreach sdc $::env(TREE_SDC_FILES) {
  source $sdc
}
source [file join [file dirname [info script]] .. scan_en.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair setup at SS
# Skew and long wires leave paths that no sizing closes, and a repair of every failing endpoint
# ran for over half an hour, so it stops at the worst tenth.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 10 -verbose

# repair hold at FF and SS, off scan_en's trunk
scan_en_hold_guard 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
scan_en_hold_guard 0

# legalize the repair buffers, each in its loads' region
regions_adopt_buffers
detailed_placement
check_placement -verbose

# report the repaired timing
report_tns -max -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 1
}
