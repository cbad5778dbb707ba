# Block timing at one corner

# read the technology, cells and macros
suppress_message ODB 394
suppress_message ORD 2056
suppress_message STA 1212
read_lef $::env(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $::env(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
foreach macro $macros {
  read_lef $::env(VIEWS_PLATFORM)/lef/$macro.lef
}

# read the Liberty of this corner only
# The SRAM views are typical only and serve every corner, as in sign-off.
set corner $::env(VIEWS_CORNER)
foreach threshold {RVT LVT SLVT} {
  foreach {group stamp suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib
                                SIMPLE 211120 .lib.gz} {
    read_liberty $::env(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_${stamp}${suffix}
  }
}
foreach macro $macros {
  read_liberty $::env(VIEWS_PLATFORM)/lib/NLDM/$macro.lib
}
puts "views: corner $corner, Liberty read"

# read the netlist
read_verilog $::env(VIEWS_NETLIST)
link_design pwc
puts "views: netlist $::env(VIEWS_NETLIST)"

# The netlist escapes the slashes in flat names that the tree builder made under kept modules,
# and the parasitics name them plainly. Rename them so that every net gets its parasitics.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
    incr renamed
  }
}
puts "views: $renamed names with escaped slashes made plain"

# read the parasitics of this corner
# The parasitics divide hierarchy with a bar, so slashes inside names stay part of them.
set divider [lindex [exec grep -m1 DIVIDER $::env(VIEWS_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(VIEWS_SPEF)
sta::set_path_divider /
puts "views: parasitics $::env(VIEWS_SPEF)"

# stop on a loaded net without parasitics
# Unread inputs and unused macro and tree-load outputs drive no load, so they have no wire to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded 0
set unannotated {}
foreach name [lrange [split [string trim $annotation] \n] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]] eq "NULL"} {
      lappend unannotated $name
      continue
    }
    set net [$iterm getNet]
  }
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    foreach other [$net getBTerms] {
      incr loads [expr {[$other getIoType] eq "OUTPUT"}]
    }
  }
  if {$loads} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
puts "views: $unloaded drivers without load and [llength $unannotated] loaded drivers without parasitics"
if {[llength $unannotated]} {
  error "parasitics missing on the nets of [lrange $unannotated 0 9]"
}

# read the constraints as sign-off does, from the project root
# With VIEWS_DRIVE set to none, the input drives are left out: write_timing_model counts a clock
# port's driving cell into every arc of the view, and a parent counts its own driver of the pin
# again. The parent's drivers then set the inputs' slews.
set ::clock_tree_built 1
cd $::env(VIEWS_ROOT)
set drive [expr {[info exists ::env(VIEWS_DRIVE)] ? $::env(VIEWS_DRIVE) : "sdc"}]
if {$drive ni {sdc none}} {
  error "VIEWS_DRIVE is $drive, not sdc or none"
}
set dropped 0
foreach sdc $::env(VIEWS_SDC) {
  if {$drive eq "sdc"} {
    source $sdc
    continue
  }
  set file [open $sdc]
  set text [read $file]
  close $file
  set dropped [expr {$dropped + [regsub -all -line {^[ \t]*set_driving_cell[ \t].*$} $text {} text]}]
  uplevel #0 $text
}
if {$drive eq "none" && $dropped == 0} {
  error "VIEWS_DRIVE is none, but $::env(VIEWS_SDC) set no driving cell to leave out"
}
puts "views: constraints $::env(VIEWS_SDC), input drives [expr {$drive eq {sdc} ? {as set} : "left out ($dropped commands)"}]"
