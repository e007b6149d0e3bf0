# UNITS
# Synthesis flattens the netlist, so only registers keep their unit's name, and a logic cell joins
# the unit that most of its neighbours belong to. Returns a dict from instance to unit.
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+|g_[a-z_]+\[[0-9]+\])\.} [string map {\\ {}} $name] -> unit]} {
    return $unit
  }
  return ""
}

proc unit_members {block} {
  set units [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [unit_of [$inst getName]]
    if {$unit ne ""} {
      dict set units $inst $unit
    }
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    set joined [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [dict exists $units $inst]} continue
      set votes [dict create]
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
        foreach other [$net getITerms] {
          if {[dict exists $units [$other getInst]]} {
            dict incr votes [dict get $units [$other getInst]]
          }
        }
      }
      if {[dict size $votes]} {
        dict set joined $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
    set units [dict merge $units $joined]
  }
  return $units
}

# SHARED LOGIC
# Flat synthesis merges equal logic across units: the clear of each expander's and the collection
# writer's slot count for a slot is one gate, which ties the V expander's counts to the U
# expander's at the north-west and to the collection writer's at the east. A logic cell whose
# loads lie in two or more fences is cloned once for each further fence, which then drives that
# fence's loads alone. Loads outside the fences do not count: on 02d9eb6 cloning for every unit
# copied 3,523 cells, against 955 now (run r35). The clones are equal in function to the cell, and
# the nets into them gain the loads. Returns the number of clones.
proc split_shared_logic {block units_var group_of} {
  upvar $units_var units
  global split_serial
  if {![info exists split_serial]} {
    set split_serial 0
  }
  set clones 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set outs {}
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        lappend outs $term
      }
    }
    if {[llength $outs] != 1} continue
    set out [lindex $outs 0]
    set net [$out getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set sinks [lsearch -all -inline -not -exact [$net getITerms] $out]
    if {[llength $sinks] > 32} continue
    set groups [dict create]
    foreach term $sinks {
      set sink [$term getInst]
      set unit [expr {[dict exists $units $sink] ? [dict get $units $sink] : ""}]
      set unit [expr {[dict exists $group_of $unit] ? [dict get $group_of $unit] : ""}]
      dict lappend groups $unit $term
    }
    set loaded [lsearch -all -inline -not -exact [dict keys $groups] ""]
    if {[llength $loaded] < 2} continue
    set own [expr {[dict exists $units $inst] ? [dict get $units $inst] : ""}]
    set own [expr {[dict exists $group_of $own] ? [dict get $group_of $own] : ""}]
    if {$own ni $loaded} {
      set own [lindex $loaded 0]
    }
    foreach unit $loaded {
      if {$unit eq $own} continue
      incr clones
      incr split_serial
      set clone [odb::dbInst_create $block $master "split_${split_serial}_[$inst getName]"]
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] || [$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "SIGNAL"} continue
        [$clone findITerm [[$term getMTerm] getName]] connect [$term getNet]
      }
      set clone_net [odb::dbNet_create $block "split_${split_serial}_[$net getName]"]
      [$clone findITerm [[$out getMTerm] getName]] connect $clone_net
      foreach term [dict get $groups $unit] {
        $term disconnect
        $term connect $clone_net
      }
      $clone setLocation {*}[$inst getLocation]
      $clone setPlacementStatus PLACED
      dict set units $clone [dict get $units [[lindex [dict get $groups $unit] 0] getInst]]
    }
  }
  return $clones
}
