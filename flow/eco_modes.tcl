# Mode scenes of the ECO

# read each mode's constraints on the routed layout, once for each corner
# Sign-off reads the constraints in a session for each mode and corner, so the port budgets count
# from the register nearest the mean clock arrival at that corner. Each mode and corner is therefore
# a mode of its own here, with one scene. The SDC paths are relative to the repository root.
set ::clock_tree_built 1
set eco_scenes {}
set here [pwd]
cd $::env(PROJECT_DIR)
foreach mode $::env(ECO_MODES) {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    lappend eco_scenes $scene

    # read the parasitics under the scene's own name
    # Scenes that share one set of parasitics share its reduced models too, so every scene after
    # the first was timed with the first one's pin loads (hold at FF 3.2 ps off sign-off on run 27).
    read_spef -name $scene $::env(ECO_SPEF)
    set_mode $scene
    define_scene $scene -mode $scene -liberty $::env([string toupper $corner]_LIB_FILES) -spef $scene

    # clear sdc.tcl's record of input delays with a reference pin
    # The record is kept for the session, not for a mode, so a later mode's first such delay on a
    # port would be refused as a replacement of an earlier mode's.
    if {[info exists ::clock_arrival::referenced]} {
      set ::clock_arrival::referenced {}
    }

    foreach sdc $::env(ECO_[string toupper $mode]_SDC_FILES) {
      source $sdc
    }
    set_propagated_clock [all_clocks]
    puts "eco: scene $scene from $::env(ECO_[string toupper $mode]_SDC_FILES)"
  }
}
cd $here

# read the parasitics again
# A load set by the SDC after the first read is timed wrongly until the parasitics are read again.
foreach scene $eco_scenes {
  read_spef -name $scene $::env(ECO_SPEF)
}

# worst slack at one corner over every mode, in ps
proc eco_worst_slack {side corner} {
  set worst inf
  foreach mode $::env(ECO_MODES) {
    set worst [expr {min($worst, [sta::worst_slack -$side -scene ${mode}_$corner])}]
  }
  return $worst
}
