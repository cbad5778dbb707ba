# Hand-off view read-back

set failed [catch {
  set start [clock seconds]
  set figures [open $::env(CHECK_FIGURES) w]

  if {$::env(CHECK_STEP) eq "reference"} {
    # time the block from its netlist and parasitics views
    source $::env(VIEWS_ROOT)/flow/views/load.tcl
    report_wns -digits 1

    # list the netlist's ports
    foreach port [get_ports *] {
      puts $figures "port\t[get_full_name $port]\t[get_property $port direction]"
    }

    # find the clock-to-output of each output for each launching clock
    # Clocks launch on their rising edge at time zero, so the arrival at the port is the clock-to-output.
    # Paths from an input port are combinational and are left out, in the view as here.
    set outputs 0
    foreach port [get_ports * -filter "direction == output"] {
      set worst {}
      foreach end [sta::find_timing_paths -to $port -path_delay max -group_path_count 8 -endpoint_path_count 8] {
        set clock [sta::get_property $end startpoint_clock]
        if {$clock in {"" NULL} || [$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne [get_name $clock]
            || [[[[$end path] start_path] pin] is_top_level_port]} {
          continue
        }
        set value [expr {[$end data_arrival_time] * 1e12}]
        set key [get_name $clock]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
      dict for {clock value} $worst {
        puts $figures [format "output\t%s\t%s\t%.3f" [get_full_name $port] $clock $value]
        incr outputs
      }
    }

    # find the setup time of each input for each capturing clock
    # The setup time counts from the clock edge at the clock pin, so the capture latency is taken off.
    set inputs 0
    foreach port [get_ports * -filter "direction == input"] {
      set worst {}
      foreach end [sta::find_timing_paths -from $port -path_delay max -group_path_count 4 -endpoint_path_count 1] {
        if {[$end check_role] ni {setup recovery} || [$end target_clk] eq "NULL"} {
          continue
        }
        set path [$end path]
        set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
        set value [expr {($delay + [$end margin] - [$end target_clk_delay]) * 1e12}]
        set key [get_name [$end target_clk]]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
      dict for {clock value} $worst {
        puts $figures [format "setup\t%s\t%s\t%.3f" [get_full_name $port] $clock $value]
        incr inputs
      }
    }
    puts "views: reference at $corner, $outputs clock-to-output and $inputs setup figures"
  } else {
    # read the abstract
    read_lef $::env(CHECK_TECH_LEF)
    read_lef $::env(CHECK_LEF)
    set master [[ord::get_db] findMaster pwc]
    if {$master eq "NULL"} {
      error "the abstract $::env(CHECK_LEF) holds no macro pwc"
    }
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    puts $figures [format "size\t%.3f\t%.3f" [expr {double($width) / $unit}] [expr {double($height) / $unit}]]
    puts "views: abstract $::env(CHECK_LEF), [expr {double($width) / $unit}] x [expr {double($height) / $unit}] um"

    # record each pin, its direction, its layers and its edge
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set layers {}
      set edges {}
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          lappend layers $layer
          lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          foreach {edge touches} [list west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
                                       south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]] {
            if {$touches} {
              lappend edges $edge
            }
          }
        }
      }
      set type [string tolower [$mterm getSigType]]
      set direction [string tolower [$mterm getIoType]]
      puts $figures "lef_pin\t$name\t$direction\t$type\t[lsort -unique $layers]\t[lsort -unique $edges]"
      if {$type in {power ground}} {
        foreach box $boxes {
          lassign $box layer x0 y0 x1 y1
          puts $figures [format "lef_supply\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name $layer \
            [expr {double($x0) / $unit}] [expr {double($y0) / $unit}] [expr {double($x1) / $unit}] \
            [expr {double($y1) / $unit}]]
        }
      }
    }

    # record the obstructed layers
    set obstructed {}
    foreach box [$master getObstructions] {
      dict incr obstructed [[$box getTechLayer] getName]
    }
    dict for {layer count} $obstructed {
      puts $figures "lef_obstruction\t$layer\t$count"
    }

    # read the timing view
    read_liberty $::env(CHECK_LIBERTY)
    set cells [get_lib_cells */pwc]
    if {[llength $cells] != 1} {
      error "the timing view $::env(CHECK_LIBERTY) holds [llength $cells] cells named pwc"
    }
    set cell [lindex $cells 0]
    set bits {}
    set buses {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      set direction [get_property $port direction]
      if {[$port is_bus]} {
        set indices {}
        set members [$port member_iterator]
        while {[$members has_next]} {
          set member [$members next]
          lappend bits [list [get_name $member] [get_property $member direction]]
          regexp {\[(\d+)\]$} [get_name $member] -> index
          lappend indices $index
        }
        $members finish
        lappend buses [list [get_name $port] $direction "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "]
      } else {
        lappend bits [list [get_name $port] $direction]
        lappend buses [list [get_name $port] $direction ""]
      }
    }
    $ports finish
    foreach bit $bits {
      puts $figures "lib_pin\t[join $bit \t]"
    }
    puts "views: timing view $::env(CHECK_LIBERTY), [llength $bits] pins"

    # instantiate the block alone under a top of the same ports
    set wrapper [file rootname $::env(CHECK_FIGURES)].v
    set netlist [open $wrapper w]
    puts $netlist "module views_top ([join [lmap bus $buses { lindex $bus 0 }] {, }]);"
    foreach bus $buses {
      lassign $bus name direction range
      puts $netlist "  [expr {$direction eq {output} ? {output} : {input}}] $range$name;"
    }
    puts $netlist "  pwc u_block ([join [lmap bus $buses { format {.%s(%s)} [lindex $bus 0] [lindex $bus 0] }] {, }]);"
    puts $netlist "endmodule"
    close $netlist
    read_verilog $wrapper
    link_design views_top

    # time the block by its view, with the loads of the constraints and no derate
    # The view's arcs carry the block's own derates, so none is set here. The clocks are propagated,
    # as in a parent, so the view's clock tree paths give the latency inside the block.
    set_cmd_units -time ps -capacitance fF
    # the core period of the functional constraints
    set sdc_file [open $::env(VIEWS_ROOT)/constraints/pwc_func.sdc]
    set sdc_text [read $sdc_file]
    close $sdc_file
    if {![regexp -line {^set clk_period (\S+)$} $sdc_text -> clk_period]} {
      error "views: the functional constraints set no clk_period"
    }
    create_clock -name clk -period $clk_period [get_ports clk]
    create_clock -name hclk -period 2500 [get_ports hclk]
    set_propagated_clock [all_clocks]
    set_load 5 [all_outputs]
    set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(clk|hclk)$}]
    foreach clock {clk hclk} {
      set_input_delay 0 -clock $clock -add_delay [get_ports $data_inputs]
      set_output_delay 0 -clock $clock -add_delay [all_outputs]
    }

    # record the view's clock-to-output and setup figures
    foreach port [all_outputs] {
      set worst {}
      foreach end [sta::find_timing_paths -to $port -path_delay max -group_path_count 8 -endpoint_path_count 8] {
        set clock [sta::get_property $end startpoint_clock]
        if {$clock in {"" NULL} || [$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne [get_name $clock]
            || [[[[$end path] start_path] pin] is_top_level_port]} {
          continue
        }
        set value [expr {[$end data_arrival_time] * 1e12}]
        set key [get_name $clock]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
      dict for {clock value} $worst {
        puts $figures [format "lib_output\t%s\t%s\t%.3f" [get_full_name $port] $clock $value]
      }
    }
    foreach name $data_inputs {
      set worst {}
      foreach end [sta::find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 4 \
                     -endpoint_path_count 1] {
        if {[$end check_role] ni {setup recovery} || [$end target_clk] eq "NULL"} {
          continue
        }
        set value [expr {([$end margin] - [$end target_clk_delay]) * 1e12}]
        set key [get_name [$end target_clk]]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
      dict for {clock value} $worst {
        puts $figures [format "lib_setup\t%s\t%s\t%.3f" $name $clock $value]
      }
    }
  }
  close $figures
  puts "views: $::env(CHECK_STEP) at $::env(VIEWS_CORNER) took [expr {[clock seconds] - $start}] s"
} message]

# report
if {$failed} {
  puts "views: FAIL $message"
  exit 1
}
puts "views: $::env(CHECK_STEP) figures in $::env(CHECK_FIGURES)"
