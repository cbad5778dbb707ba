# Macro placement

# Remove the rows inside a box, keeping the parts of each row on either side.
# Placement blockages would serve, but the global placer counts every blockage of the core as
# fixed area inside each placement region, and a region then shows negative utilization and diverges.
proc macros_cut_rows {block left bottom right top} {
  set micron [$block getDbUnitsPerMicron]
  set box_left [expr {round($left * $micron)}]
  set box_right [expr {round($right * $micron)}]
  set box_bottom [expr {round($bottom * $micron)}]
  set box_top [expr {round($top * $micron)}]
  set cut 0
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $box_bottom || [$bounds yMin] >= $box_top
        || [$bounds xMax] <= $box_left || [$bounds xMin] >= $box_right} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    incr cut

    # keep the whole sites left and right of the box
    set left_sites [expr {($box_left - $x) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left_sites $site_width
    }
    set right_start [expr {$x + (($box_right - $x + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {$sites - ($right_start - $x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL \
        $right_sites $site_width
    }
  }
  return $cut
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]

# find the macros by master
set data_macros {}
set tag_macros {}
set dependency_macros {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeram_256x128 {lappend data_macros $inst}
    fakeram7_64x256 {lappend tag_macros $inst}
    fakeram_256x64 {lappend dependency_macros $inst}
  }
}
if {[llength $data_macros] != 8 || [llength $tag_macros] != 2 || [llength $dependency_macros] != 1} {
  error "macros: found [llength $data_macros] data, [llength $tag_macros] tag and\
    [llength $dependency_macros] dependency macros, expected 8, 2 and 1"
}

# order the data macros by the entry that each holds
set named {}
foreach inst $data_macros {
  lappend named [list [$inst getName] $inst]
}
set data_macros [lmap item [lsort -dictionary -index 0 $named] {lindex $item 1}]

# tell the tag macro from its duplicate
set duplicate_tag [lsearch -inline -glob -all [lmap inst $tag_macros {$inst getName}] *dup*]
if {[llength $duplicate_tag] != 1} {
  error "macros: expected one duplicate tag macro, found '$duplicate_tag'"
}
foreach inst $tag_macros {
  if {[$inst getName] eq $duplicate_tag} {
    set duplicate_tag_macro $inst
  } else {
    set tag_macro $inst
  }
}

# size the data row
set data_width [expr {double([[[lindex $data_macros 0] getMaster] getWidth]) / $micron}]
set data_height [expr {double([[[lindex $data_macros 0] getMaster] getHeight]) / $micron}]
set dependency_width [expr {double([[[lindex $dependency_macros 0] getMaster] getWidth]) / $micron}]
set dependency_height [expr {double([[[lindex $dependency_macros 0] getMaster] getHeight]) / $micron}]
set tag_width [expr {double([[$tag_macro getMaster] getWidth]) / $micron}]
set tag_height [expr {double([[$tag_macro getMaster] getHeight]) / $micron}]

# Each pair faces a channel of about 14 um. The dependency macro ends the row 18 um from the
# east edge, so its pins face a channel too, and the row starts wherever that leaves it.
set channel 14.0
set pair_width [expr {2 * $data_width + $channel}]
set east_gap 18.0
set row_left [expr {$core_right - $east_gap - $dependency_width - 4 * $pair_width}]
set row_bottom [expr {$core_top - $data_height}]
puts "macros: data row from x $row_left um, pairs of $pair_width um"

# place the data pairs along the north edge
# The west macro of a pair is turned R180 and the east one mirrored MX, so both face the channel
# with their clock and control pins at its south end.
for {set pair 0} {$pair < 4} {incr pair} {
  set west [lindex $data_macros [expr {2 * $pair}]]
  set east [lindex $data_macros [expr {2 * $pair + 1}]]
  set x [expr {$row_left + $pair * $pair_width}]
  place_macro -macro_name [$west getName] -location [list $x $row_bottom] -orientation R180
  place_macro -macro_name [$east getName] -location [list [expr {$x + $data_width + $channel}] $row_bottom] \
    -orientation MX
  set cut [macros_cut_rows $block [expr {$x + $data_width}] $row_bottom [expr {$x + $data_width + $channel}] $core_top]
  puts "macros: channel of pair $pair keeps no rows, $cut rows cut"
}

# place the dependency macro at the east end of the row, pins facing east
set dependency_left [expr {$row_left + 4 * $pair_width}]
set dependency_bottom [expr {$core_top - $dependency_height}]
place_macro -macro_name [[lindex $dependency_macros 0] getName] \
  -location [list $dependency_left $dependency_bottom] -orientation R180
set cut [macros_cut_rows $block [expr {$dependency_left + $dependency_width}] $dependency_bottom $core_right $core_top]
puts "macros: channel east of the dependency macro keeps no rows, $cut rows cut"

# place the tag macro in the south-west, pins facing east
set tag_margin 20.0
place_macro -macro_name [$tag_macro getName] \
  -location [list [expr {$core_left + $tag_margin}] [expr {$core_bottom + $tag_margin}]] -orientation MY

# place the duplicate tag in the south-east, pins facing west
place_macro -macro_name [$duplicate_tag_macro getName] \
  -location [list [expr {$core_right - $tag_margin - $tag_width}] [expr {$core_bottom + $tag_margin}]] \
  -orientation R0

# fix every macro
foreach inst [concat $data_macros $tag_macros $dependency_macros] {
  $inst setPlacementStatus FIRM
}


# hold each pair's entry compares and fill stage at its channel mouth
source [file join [file dirname [info script]] .. regions.tcl]
regions_create_pairs $::env(PAIR_REGION_TYPE) $::env(PAIR_REGION_WIDTH) $::env(PAIR_REGION_HEIGHT) \
  $::env(MACRO_ROWS_HALO_Y)
