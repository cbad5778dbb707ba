# Clock tree insertion delay and slew check

# The specification's limit
set insertion_limit_ps 350.0
set corners {slow SS typical TT fast FF}
set threshold_names {L LVT SL SLVT R RVT SRAM SRAM}

# Without a corner this is the driver, which runs one session for each corner and mode.
if {![info exists ::env(CHECK_CORNER)]} {
  set failed [catch {
    if {![file exists $::env(CHECK_ODB)]} {
      error "no database $::env(CHECK_ODB)"
    }
    set work $::env(CHECK_WORK)
    file mkdir $work

    # read the modes, written as NAME:SDC,SDC and separated by spaces
    set modes {}
    foreach item $::env(CHECK_MODES) {
      if {![regexp {^([^:]+):(.+)$} $item -> mode files]} {
        error "mode '$item' is not NAME:SDC,SDC"
      }
      dict set modes $mode [split $files ,]
    }
    if {![dict size $modes]} {
      error "no modes given"
    }

    # run each corner and mode
    set insertion {}
    set slew {}
    set limited 0
    set problems {}
    foreach {corner tag} $corners {
      dict for {mode files} $modes {
        set ::env(CHECK_CORNER) $corner
        set ::env(CHECK_MODE) $mode
        set ::env(CHECK_SDC) [join $files " "]
        puts "clock_tree: $corner corner, $mode mode"
        set session [open "|openroad -no_splash -threads $::env(CHECK_THREADS) -exit [info script] 2>@1" r]
        set measured 0
        set done 0
        while {[gets $session line] >= 0} {
          if {[regexp {^RESULT insertion (\S+) (\S+) (\d+) (\S+) (\S+)$} $line -> clock sinks count worst pin]} {
            dict set insertion $corner $mode $clock [list $count $worst $pin]
            incr measured
          } elseif {[regexp {^RESULT slew (\S+) (\S+) (\d+) (\S+) (\S+) (\d+)$} $line -> clock limit count worst pin over]} {
            dict set slew $corner $mode $clock [list $limit $count $worst $pin $over]
            set limited 1
          } elseif {[regexp {^RESULT problem (.*)$} $line -> problem]} {
            lappend problems "$corner $mode: $problem"
          } elseif {$line eq "RESULT done"} {
            set done 1
          }
          if {[regexp {^(clock_tree|RESULT|\[ERROR|Error)} $line]} {
            puts "  $line"
          }
        }
        if {[catch {close $session} message]} {
          lappend problems "$corner $mode: session ended with '[lindex [split $message \n] end]'"
        }
        if {!$done || !$measured} {
          lappend problems "$corner $mode: no complete result"
        }
      }
    }
    unset ::env(CHECK_CORNER)

    # judge the insertion delay at every corner and mode
    set over {}
    dict for {corner by_mode} $insertion {
      dict for {mode by_clock} $by_mode {
        dict for {clock result} $by_clock {
          lassign $result count worst pin
          puts [format "clock_tree: insertion %-7s %-5s %-4s %6d sinks, latest %7.1f ps at %s" $corner $mode \
            $clock $count $worst $pin]
          if {$count == 0} {
            lappend problems "$corner $mode: clock $clock reaches no sink"
          } elseif {$worst > $insertion_limit_ps} {
            lappend over [format "insertion %.1f ps at %s (%s, %s, %s)" $worst $pin $clock $corner $mode]
          }
        }
      }
    }

    # judge the clock slew where the constraints limit it
    if {$limited} {
      dict for {corner by_mode} $slew {
        dict for {mode by_clock} $by_mode {
          dict for {clock result} $by_clock {
            lassign $result limit count worst pin pins_over
            puts [format "clock_tree: slew %-7s %-5s %-4s %6d tree pins, worst %7.1f ps at %s, limit %s ps, %d over" \
              $corner $mode $clock $count $worst $pin $limit $pins_over]
            if {$pins_over > 0} {
              lappend over [format "slew %.1f ps at %s over %s ps with %d pins over (%s, %s, %s)" $worst $pin \
                $limit $pins_over $clock $corner $mode]
            }
          }
        }
      }
    } else {
      puts "clock_tree: the constraints set no clock-path slew limit, so clock slew is not judged"
    }
    if {[llength $problems]} {
      error [join $problems "; "]
    }
    if {[llength $over]} {
      error "[llength $over] over the limit, first [lindex $over 0]"
    }
  } message]

  # report
  if {$failed} {
    puts "CHECK clock_tree FAIL $message"
    exit 1
  }
  puts "CHECK clock_tree PASS"
  exit 0
}

# One session measures one corner and mode, and prints RESULT lines for the driver.
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set failed [catch {
  set platform $::env(CHECK_PLATFORM)
  set library $platform/lib/NLDM
  set tag [dict get $corners $corner]

  # read the database
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "clock_tree: applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
  }

  # read the Liberty of each threshold voltage and macro in use
  # The SRAM views are typical only, so every corner reads the same macro Liberty.
  set thresholds {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set macros [$master getName] 1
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
  foreach macro [dict keys $macros] {
    read_liberty $library/$macro.lib
  }
  puts "clock_tree: Liberty for [join [dict keys $thresholds] {, }] at $tag and [dict size $macros] macros"

  # tell whether a tree is built
  # A register clock pin driven by a buffer or inverter means the tree builder has run.
  set clock_nets {}
  foreach pin [sta::all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set clock_nets [get_full_name $net] $net
    }
  }
  set tree_built 0
  dict for {name net} $clock_nets {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $driver]]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        set tree_built 1
      }
    }
  }
  set ::clock_tree_built $tree_built

  # read the constraints from the project's root
  foreach file $::env(CHECK_SDC) {
    read_sdc $file
  }
  puts "clock_tree: constraints $::env(CHECK_SDC)"

  # lift a constant scan enable off the clock gates
  # The kit's clock gate Liberty puts conditions on its CLK to GCLK arcs that a constant SE disables,
  # so with scan_en held by case analysis no rising clock reaches a gated register. The tree's
  # delays do not depend on SE.
  unset_case_analysis [get_ports scan_en]

  # annotate parasitics, extracted when the database is routed
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set signoff_spef [expr {[info exists ::env(CHECK_SPEF_DIR)] ? "$::env(CHECK_SPEF_DIR)/$tag.spef" : ""}]
  if {$routed && $signoff_spef ne "" && [file exists $signoff_spef]} {
    read_spef $signoff_spef
    puts "clock_tree: parasitics of the sign-off run, $signoff_spef"
  } elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $::env(CHECK_WORK)/$corner.$mode.spef
    write_spef $spef
    read_spef $spef
    puts "clock_tree: parasitics extracted from the routed wires, without the via resistances that sign-off sets"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "clock_tree: parasitics estimated from placement"
  }
  if {$tree_built} {
    set_propagated_clock [all_clocks]
    puts "clock_tree: tree found, clocks propagated"
  } else {
    # Without a tree the pin arrivals are those of the unbuffered clock nets, shown for reference only.
    puts "RESULT problem no clock tree in the database"
    puts "clock_tree: figures below are the unbuffered clock nets' delays"
  }

  # find the clock-path slew limits that the constraints set
  set written $::env(CHECK_WORK)/$corner.$mode.sdc
  write_sdc $written
  set slew_limits {}
  set sdc_file [open $written]
  foreach line [split [read $sdc_file] \n] {
    if {![string match "set_max_transition*-clock_path*" $line]} {
      continue
    }
    if {![regexp {^set_max_transition (?:-rise |-fall )?-clock_path ([0-9.eE+-]+) \[get_clocks \{(\S+)\}\]$} \
        $line -> value clock]} {
      error "unparsed clock slew limit '$line'"
    }
    if {![dict exists $slew_limits $clock] || $value < [dict get $slew_limits $clock]} {
      dict set slew_limits $clock $value
    }
  }
  close $sdc_file

  # note every register clock pin
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }

  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set sources [get_property $clock sources]
    if {![llength $sources]} {
      continue
    }

    # trace the clock network through wires and combinational arcs
    # Register clock pins end the trace. A pin with a check and a path through, such as a clock gate's
    # clock input, is a sink and a tree pin at once.
    set tree {}
    set sinks {}
    set queue {}
    foreach source $sources {
      set pin [sta::find_pin [get_full_name $source]]
      dict set tree [get_full_name $pin] $pin
      lappend queue $pin
    }
    while {[llength $queue]} {
      set pin [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set name [get_full_name $pin]
      set through 0
      set checked 0
      set active ""
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          set role [$edge role]
          if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
          } elseif {$role eq "setup"} {
            set checked 1
            if {$active eq ""} {
              set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            }
          } elseif {$role in {wire combinational} && ![dict exists $registers $name]} {
            set through 1
            set next [$edge to_pin]
            set next_name [get_full_name $next]
            if {![dict exists $tree $next_name]} {
              dict set tree $next_name $next
              lappend queue $next
            }
          }
        }
        $edges finish
      }
      if {[dict exists $registers $name] || ($checked && $through)} {
        dict set sinks $name [list $pin [expr {$active eq "" ? "rise" : $active}]]
      }
    }

    # measure the insertion delay of the active edge at every sink
    set worst -1e30
    set worst_pin none
    set edge_times [list rise [sta::time_sta_ui [$clock time rise]] fall [sta::time_sta_ui [$clock time fall]]]
    dict for {name item} $sinks {
      lassign $item pin active
      set arrival [get_property $pin arrival_max_$active]
      if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
        error "no $active clock arrival at $name"
      }
      set latency [expr {$arrival - [dict get $edge_times $active]}]
      if {$latency > $worst} {
        set worst $latency
        set worst_pin $name
      }
    }
    puts "RESULT insertion $clock_name sinks [dict size $sinks] [format %.1f $worst] $worst_pin"

    # measure the slew at every pin of the tree
    if {[dict exists $slew_limits $clock_name]} {
      set limit [dict get $slew_limits $clock_name]
      set worst -1e30
      set worst_pin none
      set over 0
      dict for {name pin} $tree {
        set value [get_property $pin slew_max]
        if {![string is double -strict $value]} {
          error "no slew at $name"
        }
        if {$value > $limit} {
          incr over
          if {$over <= 10} {
            puts [format "clock_tree: slew %.1f ps at %s over %s ps" $value $name $limit]
          }
        }
        if {$value > $worst} {
          set worst $value
          set worst_pin $name
        }
      }
      puts "RESULT slew $clock_name $limit [dict size $tree] [format %.1f $worst] $worst_pin $over"
    } else {
      puts "RESULT slew none"
    }
  }
  puts "RESULT done"
} message]
if {$failed} {
  puts "RESULT problem [lindex [split $message \n] 0]"
  exit 1
}
