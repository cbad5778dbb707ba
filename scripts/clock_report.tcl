# Clock tree report

set corners {slow SS typical TT fast FF}
set threshold_names {L LVT SL SLVT R RVT SRAM SRAM}
set groups {free gated gate macro port}
set group_titles {free "free flops" gated "gated flops" gate "clock gates" macro macros port "port registers"}

# The port-register spread limit is the specification's, 5% of the period.
set spread_share 0.05

# Without a corner this is the driver, which runs one session for each corner.
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed [catch {
    if {![file exists $::env(CLOCK_ODB)]} {
      error "no database $::env(CLOCK_ODB)"
    }
    file delete -force $::env(CLOCK_REPORT)
    set work $::env(CLOCK_WORK)
    file mkdir $work
    file delete -force $work/extracted.spef
    set ::env(CLOCK_EXTRACTED) $work/extracted.spef

    # run each corner
    set results {}
    set problems {}
    set started [clock seconds]
    foreach {corner tag} $corners {
      set ::env(CLOCK_CORNER) $corner
      set session_start [clock seconds]
      puts "clock_report: $tag corner, constraints $::env(CLOCK_SDC)"
      set session [open "|openroad -no_splash -threads $::env(CLOCK_THREADS) -exit [info script] 2>@1" r]
      set done 0
      while {[gets $session line] >= 0} {
        if {[regexp {^RESULT problem (.*)$} $line -> problem]} {
          lappend problems "$tag: $problem"
        } elseif {$line eq "RESULT done"} {
          set done 1
        } elseif {[regexp {^RESULT (.*)$} $line -> item]} {
          dict lappend results $tag $item
        }
        if {[regexp {^(clock_report|RESULT problem|\[ERROR|Error)} $line]} {
          puts "  $line"
        }
      }
      if {[catch {close $session} message]} {
        lappend problems "$tag: session ended with '[lindex [split $message \n] end]'"
      }
      if {!$done} {
        lappend problems "$tag: no complete result"
      }
      puts "clock_report: $tag corner took [expr {[clock seconds] - $session_start}] s"

      # stop at the first corner that fails
      if {[llength $problems]} {
        break
      }
    }
    unset ::env(CLOCK_CORNER)
    if {[llength $problems]} {
      error [join $problems "; "]
    }

    # gather the figures of each corner
    set lines {}
    lappend lines "Clock tree report of $::env(CLOCK_ODB)"
    lappend lines "Constraints $::env(CLOCK_SDC)"
    set clocks {}
    set figures {}
    set spreads {}
    set slews {}
    set counts {}
    set parasitics {}
    foreach {corner tag} $corners {
      foreach item [dict get $results $tag] {
        set kind [lindex $item 0]
        switch $kind {
          group {
            lassign $item kind clock group count low high mean low_pin high_pin
            dict set clocks $clock 1
            dict set figures $tag $clock $group [list $count $low $high $mean $low_pin $high_pin]
          }
          spread {
            lassign $item kind clock count mean spread limit pin
            dict set spreads $tag $clock [list $count $mean $spread $limit $pin]
          }
          slew {
            lassign $item kind clock count worst pin
            dict set slews $tag $clock [list $count $worst $pin]
          }
          count {
            lassign $item kind name value
            dict set counts $name $value
          }
          parasitics {
            dict set parasitics $tag [lrange $item 1 end]
          }
          default {
            error "unparsed result '$item' at $tag"
          }
        }
      }
    }

    # check that every section was computed at every corner
    foreach {corner tag} $corners {
      if {![dict exists $parasitics $tag]} {
        error "no parasitics line at $tag"
      }
      foreach clock [dict keys $clocks] {
        foreach group $groups {
          if {![dict exists $figures $tag $clock $group]} {
            error "no $group figures for $clock at $tag"
          }
        }
        if {![dict exists $spreads $tag $clock]} {
          error "no port-register spread for $clock at $tag"
        }
        if {![dict exists $slews $tag $clock]} {
          error "no clock-pin slew for $clock at $tag"
        }
      }
    }
    foreach name {tree_buffers dummy_loads clock_gates hold_buffers cells instances} {
      if {![dict exists $counts $name]} {
        error "no count of $name"
      }
    }

    # write the insertion delay of each group
    foreach {corner tag} $corners {
      lappend lines "" "Insertion delay at $tag, late arrival of the active edge ([dict get $parasitics $tag])" ""
      lappend lines [format "%-5s %-15s %6s %8s %8s %8s  %s" Clock Group Sinks Min Max Mean "Latest pin"]
      foreach clock [dict keys $clocks] {
        foreach group $groups {
          lassign [dict get $figures $tag $clock $group] count low high mean low_pin high_pin
          if {$count == 0} {
            lappend lines [format "%-5s %-15s %6d %8s %8s %8s  %s" $clock [dict get $group_titles $group] 0 - - - \
              "no sink in this group"]
          } else {
            lappend lines [format "%-5s %-15s %6d %8.1f %8.1f %8.1f  %s" $clock [dict get $group_titles $group] \
              $count $low $high $mean $high_pin]
          }
        }
      }
    }

    # write the port-register spread of each corner
    lappend lines "" "Port-register spread from the mean arrival of the clock's port registers" ""
    lappend lines [format "%-6s %-5s %9s %8s %8s %8s  %s" Corner Clock Registers Mean Spread Limit "Farthest pin"]
    foreach {corner tag} $corners {
      foreach clock [dict keys $clocks] {
        lassign [dict get $spreads $tag $clock] count mean spread limit pin
        lappend lines [format "%-6s %-5s %9d %8.1f %8.1f %8.1f  %s" $tag $clock $count $mean $spread $limit $pin]
      }
    }

    # write the worst clock-pin slew of each corner
    lappend lines "" "Worst slew at register and macro clock pins" ""
    lappend lines [format "%-6s %-5s %6s %8s  %s" Corner Clock Pins Slew Pin]
    foreach {corner tag} $corners {
      foreach clock [dict keys $clocks] {
        lassign [dict get $slews $tag $clock] count worst pin
        lappend lines [format "%-6s %-5s %6d %8.1f  %s" $tag $clock $count $worst $pin]
      }
    }

    # write the counts
    lappend lines "" "Cells" ""
    foreach {name title} {tree_buffers "clock tree buffers and inverters" dummy_loads "clock dummy loads"
        clock_gates "clock gates" hold_buffers "hold buffers" cells "cells, physical-only cells left out"
        instances "instances"} {
      lappend lines [format "%-36s %8d" $title [dict get $counts $name]]
    }
    lappend lines "" [format "Run time %d s" [expr {[clock seconds] - $started}]]

    # print and save the report
    set report [open $::env(CLOCK_REPORT) w]
    foreach line $lines {
      puts $line
      puts $report $line
    }
    close $report
  } message]
  if {$failed} {
    puts "clock_report: FAILED $message"
    exit 1
  }
  puts "clock_report: written to $::env(CLOCK_REPORT)"
  exit 0
}

# One session measures one corner and prints RESULT lines for the driver.
set corner $::env(CLOCK_CORNER)
set failed [catch {
  set platform $::env(CLOCK_PLATFORM)
  set library $platform/lib/NLDM
  set tag [dict get $corners $corner]

  # read the database
  read_db $::env(CLOCK_ODB)
  set block [ord::get_db_block]

  # read the Liberty of each threshold voltage and macro in use
  # The SRAM views are typical only, so every corner reads the same macro Liberty.
  set thresholds {}
  set macro_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set macro_masters [$master getName] 1
    } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> threshold]} {
      dict set thresholds [dict get $threshold_names $threshold] 1
    }
  }
  foreach threshold [dict keys $thresholds] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $library/asap7sc7p5t_${group}_${threshold}_${tag}_nldm_*.lib*] {
        read_liberty $file
      }
    }
  }
  foreach macro [dict keys $macro_masters] {
    read_liberty $library/$macro.lib
  }
  puts "clock_report: Liberty for [join [dict keys $thresholds] {, }] at $tag and [dict size $macro_masters] macros"

  # read the constraints from the project's root
  foreach file $::env(CLOCK_SDC) {
    read_sdc $file
  }

  # annotate parasitics, from SPEF, extracted when routed, or estimated
  set routed 0
  set guided 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
    if {[llength [$net getGuides]]} {
      set guided 1
    }
  }
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    set spef $::env(CLOCK_SPEF)/$tag.spef
    if {![file exists $spef]} {
      error "no parasitics $spef"
    }
    read_spef $spef
    set parasitics "parasitics from $spef"
  } elseif {$routed} {
    # Extraction has one rule set for every corner, so the first session extracts and the others read its SPEF.
    set spef $::env(CLOCK_EXTRACTED)
    if {![file exists $spef]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $spef
    }
    read_spef $spef
    set parasitics "parasitics extracted from the routed wires"
  } elseif {$guided} {
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
    set parasitics "parasitics estimated from global routing"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
  }
  set_propagated_clock [all_clocks]
  puts "clock_report: $parasitics, clocks propagated"
  puts "RESULT parasitics $parasitics"

  # note every register clock pin
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }

  # trace each clock network through wires and combinational arcs
  # Register clock pins end the trace. A pin with a check and a path through it, such as a clock gate's
  # clock input, is a sink and a tree pin at once, and every pin past it is gated.
  set sinks {}
  set sink_of_instance {}
  set tree_instances {}
  set clock_ports {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set sources [get_property $clock sources]
    if {![llength $sources]} {
      error "clock $clock_name has no source"
    }
    set tree {}
    set queue {}
    foreach source $sources {
      set pin [sta::find_pin [get_full_name $source]]
      dict set tree [get_full_name $pin] 0
      dict set clock_ports [get_full_name $pin] 1
      lappend queue $pin
    }
    while {[llength $queue]} {
      set pin [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set name [get_full_name $pin]
      set gated [dict get $tree $name]
      set through 0
      set checked 0
      set launches 0
      set active ""
      set next_pins {}
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          set role [$edge role]
          if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
            set launches 1
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
          } elseif {$role eq "setup"} {
            set checked 1
            if {$active eq ""} {
              set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            }
          } elseif {$role in {wire combinational} && ![dict exists $registers $name]} {
            set through 1
            lappend next_pins [$edge to_pin]
          }
        }
        $edges finish
      }
      set instance [$pin instance]
      set is_sink [expr {[dict exists $registers $name] || ($checked && !$through) || $launches}]
      if {$checked && $through} {
        set group gate
        set gated 1
      } elseif {$is_sink && [dict exists $macro_masters [[$instance liberty_cell] name]]} {
        set group macro
      } elseif {$is_sink} {
        set group [expr {$gated ? "gated" : "free"}]
      } else {
        set group ""
      }
      if {$group ne ""} {
        dict set sinks $name [list $pin [expr {$active eq "" ? "rise" : $active}] $clock_name $group]
        dict lappend sink_of_instance [get_full_name $instance] $name
      } elseif {$through && ![$pin is_top_level_port]} {
        dict set tree_instances [get_full_name $instance] $instance
      }
      foreach next $next_pins {
        set next_name [get_full_name $next]
        if {![dict exists $tree $next_name]} {
          dict set tree $next_name $gated
          lappend queue $next
        }
      }
    }
    puts "clock_report: $clock_name reaches [dict size $tree] pins"
  }

  # check that a clock reaches every register clock pin
  foreach name [dict keys $registers] {
    if {![dict exists $sinks $name]} {
      error "no clock reaches $name"
    }
  }

  # find the port registers through the timing graph
  # Test ports reach every scan flop, so only the clock and test ports are left out.
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![dict exists $clock_ports $name] && ![regexp {^(scan_en|test_mode|scan_in|scan_out)} $name]} {
      lappend ports $port
    }
  }
  set inputs [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
  set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
  set port_instances {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
      [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    dict set port_instances [get_full_name $cell] 1
  }
  set port_sinks {}
  foreach instance [dict keys $port_instances] {
    if {[dict exists $sink_of_instance $instance]} {
      foreach name [dict get $sink_of_instance $instance] {
        if {[lindex [dict get $sinks $name] 3] ne "gate"} {
          dict set port_sinks $name 1
        }
      }
    }
  }
  puts "clock_report: [llength $inputs] inputs and [llength $outputs] outputs reach [dict size $port_sinks] port registers"

  # measure the insertion delay of the active edge at every sink
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set edge_times [list rise [sta::time_sta_ui [$clock time rise]] fall [sta::time_sta_ui [$clock time fall]]]
    set period [sta::time_sta_ui [$clock period]]
    foreach group $groups {
      dict set delays $group {}
    }
    set slew_count 0
    set slew_worst -1e30
    set slew_pin none
    dict for {name item} $sinks {
      lassign $item pin active sink_clock group
      if {$sink_clock ne $clock_name} {
        continue
      }
      # An unclocked pin reads an infinite arrival.
      set arrival [get_property $pin arrival_max_$active]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        error "no arrival at $name"
      }
      set latency [expr {$arrival - [dict get $edge_times $active]}]
      dict lappend delays $group [list $latency $name]
      if {[dict exists $port_sinks $name]} {
        dict lappend delays port [list $latency $name]
      }

      # measure the slew at register and macro clock pins
      if {$group ne "gate"} {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || abs($slew) > 1e20} {
          error "no slew at $name"
        }
        incr slew_count
        if {$slew > $slew_worst} {
          set slew_worst $slew
          set slew_pin $name
        }
      }
    }
    if {!$slew_count} {
      error "clock $clock_name reaches no register"
    }
    puts [format "RESULT slew %s %d %.1f %s" $clock_name $slew_count $slew_worst $slew_pin]

    # summarize each group
    foreach group $groups {
      set items [lsort -real -index 0 [dict get $delays $group]]
      if {![llength $items]} {
        puts "RESULT group $clock_name $group 0 - - - - -"
        continue
      }
      set sum 0.0
      foreach item $items {
        set sum [expr {$sum + [lindex $item 0]}]
      }
      set mean [expr {$sum / [llength $items]}]
      puts [format "RESULT group %s %s %d %.1f %.1f %.1f %s %s" $clock_name $group [llength $items] \
        [lindex $items 0 0] [lindex $items end 0] $mean [lindex $items 0 1] [lindex $items end 1]]

      # measure the spread of the port registers around their mean
      if {$group eq "port"} {
        set spread -1.0
        set spread_pin none
        foreach item $items {
          set distance [expr {abs([lindex $item 0] - $mean)}]
          if {$distance > $spread} {
            set spread $distance
            set spread_pin [lindex $item 1]
          }
        }
        puts [format "RESULT spread %s %d %.1f %.1f %.1f %s" $clock_name [llength $items] $mean $spread \
          [expr {$spread_share * $period}] $spread_pin]
      }
    }
  }

  # count the tree buffers, dummy loads, clock gates and hold buffers
  # The resizer names the buffers that hold repair inserts hold followed by a number, after the scope
  # of the module whose net it buffers (u_dep/hold123) or at the top level.
  set tree_buffers 0
  set dummy_loads 0
  dict for {name instance} $tree_instances {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      continue
    }
    set loads {}
    foreach output [get_pins -of_objects $instance -filter "direction==output"] {
      set net [$output net]
      if {$net ne "NULL"} {
        lappend loads {*}[get_pins -of_objects $net -filter "direction==input"]
      }
    }
    if {[llength $loads]} {
      incr tree_buffers
    } else {
      incr dummy_loads
    }
  }
  set gates 0
  dict for {name item} $sinks {
    if {[lindex $item 3] eq "gate"} {
      incr gates
    }
  }
  set hold_buffers 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr cells
    }
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      incr hold_buffers
    }
  }
  puts "RESULT count tree_buffers $tree_buffers"
  puts "RESULT count dummy_loads $dummy_loads"
  puts "RESULT count clock_gates $gates"
  puts "RESULT count hold_buffers $hold_buffers"
  puts "RESULT count cells $cells"
  puts "RESULT count instances [llength [$block getInsts]]"
  puts "RESULT done"
} message]
if {$failed} {
  puts "RESULT problem [lindex [split $message \n] 0]"
  exit 1
}
