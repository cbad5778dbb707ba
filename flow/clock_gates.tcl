# Clock gate split by location

# Collect the clock pins that a net reaches through buffers, and the buffers on the way.
proc clock_gates_sinks {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      lappend buffers $inst
      if {[$output getNet] ne "NULL"} {
        lassign [clock_gates_sinks [$output getNet]] more_sinks more_buffers
        lappend sinks {*}$more_sinks
        lappend buffers {*}$more_buffers
      }
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers]
}

# Cut a list of pins in two along the longer side of their box, at the median, until each part
# has at most max_sinks pins and spans at most max_span um on each side. A part of fewer than
# twice min_sinks pins is cut only beyond merge_span um, since a gate copy for a few registers
# costs more clock power than their longer wire.
proc clock_gates_cluster {pins max_sinks max_span {min_sinks 1} {merge_span 0}} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($micron)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
  if {[llength $pins] <= $max_sinks && (($width <= $max_span && $height <= $max_span)
      || ([llength $pins] < 2 * $min_sinks && $width <= $merge_span && $height <= $merge_span))} {
    return [list $pins]
  }

  # sort along the longer side and cut at the median
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [[$pin getInst] getLocation] $axis] $pin]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_gates_cluster [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span $min_sinks $merge_span] \
    [clock_gates_cluster [lrange $sorted $half end] $max_sinks $max_span $min_sinks $merge_span]]
}

# Split every clock gate into one gate for each local cluster of its registers.
# A gate at the leaf drives its cluster as a leaf buffer would, so gated and free registers
# sit at the same depth of the tree. Each copy takes the gate's clock, enable and test enable.
proc clock_gates_split {master_name max_sinks max_span {min_sinks 1} {merge_span 0} {small_master_name ""} {small_sinks 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock gates: no master $master_name"
  }
  set small_master $master
  if {$small_master_name ne ""} {
    set small_master [$db findMaster $small_master_name]
    if {$small_master eq "NULL"} {
      error "clock gates: no master $small_master_name"
    }
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set copies 0
  set small 0
  set removed 0
  set largest 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [clock_gates_sinks $net] sinks buffers
    if {[llength $sinks] == 0} continue

    # remove the buffers between the gate and its registers
    foreach sink $sinks {
      $sink disconnect
    }
    foreach buffer $buffers {
      set buffer_net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$buffer_net ne "NULL" && [llength [$buffer_net getITerms]] == 0} {
        odb::dbNet_destroy $buffer_net
      }
      incr removed
    }

    # give each cluster a gate of the leaf master at its centre
    set clusters [clock_gates_cluster $sinks $max_sinks $max_span $min_sinks $merge_span]
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    set group [$gate getGroup]
    set base [string map {\\ {} [ _ ] _ . _ / _} [$gate getName]]
    set index 0
    foreach cluster $clusters {
      set largest [expr {max($largest, [llength $cluster])}]
      set cluster_master [expr {[llength $cluster] <= $small_sinks ? $small_master : $master}]
      if {$cluster_master ne $master} {
        incr small
      }
      if {$index == 0} {
        set copy $gate
        $copy swapMaster $cluster_master
        set cluster_net $net
      } else {
        set copy [odb::dbInst_create $block $cluster_master "${base}_split_$index"]
        [$copy findITerm CLK] connect $clock
        [$copy findITerm ENA] connect $enable
        [$copy findITerm SE] connect $test_enable
        set cluster_net [odb::dbNet_create $block "${base}_split_${index}_gclk"]
        [$copy findITerm GCLK] connect $cluster_net
        if {$group ne "NULL"} {
          $group addInst $copy
        }
        incr copies
      }
      foreach sink $cluster {
        $sink connect $cluster_net
      }

      # place the gate at the cluster's centre for the legalizer
      set sum_x 0
      set sum_y 0
      foreach sink $cluster {
        lassign [[$sink getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock gates: [llength $gates] gates split into [expr {[llength $gates] + $copies}] of $master_name,\
    $small of them $small_master_name, at most $largest registers each, $removed buffers removed"
}
