# Setup repair strings rebuffer cells in series, each the only load of the one before, and
# then fails on the path that they slow down (run R25: 24 sg13g2_buf_1 ahead of
# u_merge.credit[3] after the tree's repair). Only the buffers between the first and the last
# of each chain are removed. The first keeps the chain's loads off the driver's net with a
# small input, and the last keeps the size that repair gave it for those loads. The caller
# times the result with its own parasitics.
proc chain_buffer {inst} {
  if {![string match rebuffer* [$inst getName]] || [$inst isDoNotTouch]
      || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

proc chain_next {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set loads {}
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lappend loads [$sink getInst]
      }
    }
    if {[llength $loads] == 1 && [chain_buffer [lindex $loads 0]]} {
      return [lindex $loads 0]
    }
  }
  return NULL
}

proc buffer_chains {block} {
  set followers {}
  foreach inst [$block getInsts] {
    if {[chain_buffer $inst]} {
      set next [chain_next $inst]
      if {$next ne "NULL"} {
        dict set followers $inst $next
      }
    }
  }
  set heads [dict keys $followers]
  foreach next [dict values $followers] {
    set heads [lsearch -all -inline -exact -not $heads $next]
  }
  set chains {}
  foreach head $heads {
    set chain [list $head]
    while {[dict exists $followers [lindex $chain end]]} {
      lappend chain [dict get $followers [lindex $chain end]]
    }
    lappend chains $chain
  }
  return $chains
}

# remove_buffers with no argument strips every buffer in the design, the clock tree too,
# so it is called only with a list that holds names.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set chains [buffer_chains $block]
  set names {}
  set cut 0
  foreach chain $chains {
    foreach inst [lrange $chain 1 end-1] {
      lappend names [$inst getName]
    }
    if {[llength $chain] > 2} {
      incr cut
    }
  }
  set cells [llength [$block getInsts]]
  if {[llength $names] > 0} {
    remove_buffers {*}$names
    detailed_placement
    check_placement
  }
  set removed [expr {$cells - [llength [$block getInsts]]}]
  utl::info FLW 162 "Buffer chains: [llength $chains] found, $removed buffers removed from $cut."
}

remove_buffer_chains
