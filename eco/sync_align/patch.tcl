# functional patch of the routed top, from the cone list of eco/sync_align/cones.py
# new logic cells are named sync_align_<name> after their synthesized names, new registers keep their synthesized
# names as scan flip-flops, and every net that the patch makes is named sync_align_net_<bit>
package require json

proc patch_read {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [json::json2dict $text]
}

# the database keeps a bracket inside an instance name escaped, as the netlist reader left it
proc patch_instance_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc patch_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "patch: no master $name" }
  return $master
}

# the database net of a net bit of the patched netlist
proc patch_net {patch bit} {
  global block patch_nets
  if {[info exists patch_nets($bit)]} { return $patch_nets($bit) }
  if {![dict exists $patch sources $bit]} { error "patch: net bit $bit has no source in the patch" }
  set source [dict get $patch sources $bit]
  if {[dict exists $source new]} {
    set net [odb::dbNet_create $block sync_align_net_$bit]
  } elseif {[dict exists $source port]} {
    set term [$block findBTerm [dict get $source port]]
    if {$term eq "NULL"} { error "patch: no port [dict get $source port]" }
    set net [$term getNet]
  } elseif {[dict exists $source instance]} {
    set inst [$block findInst [patch_instance_name [dict get $source instance]]]
    if {$inst eq "NULL"} { error "patch: the 1.0 cell [dict get $source instance] is not in the database" }
    set term [$inst findITerm [dict get $source pin]]
    if {$term eq "NULL"} { error "patch: [dict get $source instance] has no pin [dict get $source pin]" }
    set net [$term getNet]
    if {$net eq "NULL"} { error "patch: [dict get $source instance]/[dict get $source pin] drives no net" }
  } else {
    error "patch: net bit $bit comes from a constant, which the patch does not place"
  }
  set patch_nets($bit) $net
  return $net
}

proc patch_connect {patch inst cell} {
  dict for {pin bits} [dict get $cell connections] {
    set direction [dict get $cell directions $pin]
    set index 0
    foreach bit $bits {
      set name [expr {[llength $bits] > 1 ? "$pin\[$index\]" : $pin}]
      incr index
      set term [$inst findITerm $name]
      if {$term eq "NULL"} { error "patch: [$inst getName] has no pin $name" }
      if {$direction eq "output"} {
        global block patch_nets
        if {![info exists patch_nets($bit)]} { set patch_nets($bit) [odb::dbNet_create $block sync_align_net_$bit] }
        $term connect $patch_nets($bit)
      } else {
        $term connect [patch_net $patch $bit]
      }
    }
  }
}

# cells with no load left, removed until none is found; flip-flops, macros, tie cells and the clock tree stay
proc patch_sweep {} {
  global block
  set removed 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE|TAP|FILL|DECAP)} [$master getName]]} continue
      if {[$inst isDoNotTouch]} continue
      set used 0
      set outputs 0
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        incr outputs
        set net [$term getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} { set used 1; break }
        if {[llength [$net getBTerms]] > 0} { set used 1; break }
        foreach load [$net getITerms] {
          if {$load ne $term && [$load isInputSignal]} { set used 1; break }
        }
        if {$used} break
      }
      if {$outputs > 0 && !$used} { lappend dead $inst }
    }
    if {![llength $dead]} break
    foreach inst $dead {
      set nets {}
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
      }
      incr removed
    }
  }
  return $removed
}
