# Pair regions at the channel mouths

# Give each macro pair a region under its channel mouth for its entry compares and fill stage.
# The box lies below the row and its halo, off every macro: run 2's boxes reached into the macros,
# so the placer counted 5,490 um2 of fixed cells in a 949 um2 region and diverged.
proc regions_create_pairs {type width height halo} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  lassign [$row getOrigin] site_origin row_origin

  # find the data macros by entry
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"
        && [regexp {g_entry\\?\[(\d+)\\?\]} [$inst getName] -> entry]} {
      dict set macros $entry $inst
    }
  }
  if {[dict size $macros] != 8} {
    error "regions: found [dict size $macros] data macros, expected 8"
  }

  for {set pair 0} {$pair < 4} {incr pair} {
    set west [[dict get $macros [expr {2 * $pair}]] getBBox]
    set east [[dict get $macros [expr {2 * $pair + 1}]] getBBox]

    # centre the box on the mouth, with its edges on site and row edges
    set mouth [expr {([$west xMax] + [$east xMin]) / 2}]
    set half [expr {round($width * $micron / 2 / $site_width) * $site_width}]
    set top [expr {min([$west yMin], [$east yMin]) - round($halo * $micron)}]
    set top [expr {$row_origin + (($top - $row_origin) / $row_height) * $row_height}]
    set bottom [expr {$top - round($height * $micron / $row_height) * $row_height}]
    set left [expr {$site_origin + (($mouth - $half - $site_origin) / $site_width) * $site_width}]
    set right [expr {$left + 2 * $half}]

    # create the region and its group
    set region [odb::dbRegion_create $block "pair_mouth_$pair"]
    $region setRegionType $type
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region "pair_mouth_$pair"]

    # add the pair's entry compares and fill stage
    set count 0
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[string match "g_entry\\\[[expr {2 * $pair}]\\\].u_entry_match/*" $name]
          || [string match "g_entry\\\[[expr {2 * $pair + 1}]\\\].u_entry_match/*" $name]
          || [string match "g_pair\\\[$pair\\\].u_fill_stage/*" $name]} {
        $group addInst $inst
        incr count
      }
    }
    puts [format "regions: pair %d holds %d cells in %.1f-%.1f x %.1f-%.1f um (%s)" $pair $count \
      [expr {double($left) / $micron}] [expr {double($right) / $micron}] \
      [expr {double($bottom) / $micron}] [expr {double($top) / $micron}] $type]
    if {$count == 0} {
      error "regions: pair $pair has no cells"
    }
  }
}

# Add buffers whose loads all lie in one group to that group.
# Tree and repair buffers join no group by themselves, and the legalizer would move them
# out of their sinks' region, away from their loads.
proc regions_adopt_buffers {} {
  set block [ord::get_db_block]
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue

      # find the group of every load
      set groups {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set group [[$load getInst] getGroup]
          if {$group eq "NULL"} {
            set groups [list NULL NULL]
            break
          }
          if {$group ni $groups} {
            lappend groups $group
          }
        }
        if {[[$iterm getNet] getBTerms] ne ""} {
          set groups [list NULL NULL]
        }
      }
      if {[llength $groups] == 1} {
        [lindex $groups 0] addInst $inst
        incr adopted
        set changed 1
      }
    }
  }
  puts "regions: $adopted buffers joined their loads' region"
}
