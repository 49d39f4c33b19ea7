# CHAIN WALK
# Returns the stages of the chain that starts at port $name, each the SI pin
# of a scan flop or a scan_in pin of a block, and the scan_out port that it
# reaches. A block's scan_in[k] continues at its scan_out[k]. A scan net can
# share a buffer tree with functional loads, so the next stage is searched
# breadth first through every buffer below the net, the HB delay cells of
# hold repair included.
proc walk_chain {name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  set stages {}
  set visited {}
  while {$net ne "NULL"} {
    set level [list $net]
    set next NULL
    set end ""
    while {[llength $level] > 0 && $next eq "NULL"} {
      set below {}
      foreach net $level {
        if {[dict exists $visited [$net getName]]} {
          error "chain_walk: chain from $name comes back to net [$net getName]"
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
            set next [[$inst findITerm QN] getNet]
          } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
            set next [[$inst findITerm "scan_out\[$bit\]"] getNet]
          } elseif {$pin eq "A" && [regexp {^(BUF|HB[0-9])} [$master getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
              lappend below $output
            }
            continue
          } else {
            continue
          }
          lappend stages $iterm
          break
        }
        if {$next ne "NULL"} break
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] && $end eq ""} {
            set end [$bterm getName]
          }
        }
      }
      if {$end ne "" && $next eq "NULL"} {
        return [list $stages $end]
      }
      set level $below
    }
    set net $next
  }
  return [list $stages ""]
}

proc stage_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
