# ============================================================================
# common.tcl : procedures shared by the Change A stages
# ============================================================================

# Pins of a net, instance/pin and port names in order
proc pins_of {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  lsort $pins
}

# Legalizes the new cells while every cell named in the dictionary
# release stays locked in its place
proc legalize {release} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $release [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}
