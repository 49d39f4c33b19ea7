# SETUP AND HOLD BY VT ON THE EXTRACTED WIRES
# Sourced by flow/final.tcl (FINAL_SCRIPTS) ahead of the views. The ECO
# stage's repair times the nets that it changes from global routes, and its
# reroute took back 20 to 30 ps on the pass-through bus that crosses the die:
# with a margin of 30 ps the final stage read -1.1 ps on two bits (run r35).
# Here the wires are the ECO's own, extracted, so the figure is sign-off's
# (r34: -18.9 ps in both). Each combinational cell on a path under the margin
# becomes its SLVT twin, which has the same footprint and pins, so no wire
# changes. A swap that leaves a hold path at the swapped cell under the hold
# margin at any corner, or a pin over its slew or capacitance limit, is undone.
set vt_spef $out_dir/6_eco.spef
if {![file exists $vt_spef]} {
  error "vt_swap: no $vt_spef from the ECO stage"
}
# A swap drops the annotation of the nets at the cell's pins from the session
# (its setup read -931.9 ps after 21 swaps, and +26.5 ps on the same wires
# extracted again), and the wires do not change, so the SPEF is read again
# after each round of swaps.
proc vt_annotate {} {
  foreach corner $::corners {
    read_spef -corner $corner $::vt_spef
  }
}
vt_annotate
set vt_setup_margin 5.0
set vt_hold_margin 5.0
set vt_block [ord::get_db_block]
puts "vt_swap: before, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# The database escapes the slash in the names that synthesis gives some
# registers after their source file, and the timer does not.
proc vt_db_inst {name} {
  foreach candidate [list $name [string map {/ \\/} $name]] {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $candidate]]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst $candidate]
    }
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc vt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin_master eq "NULL"} {
    return ""
  }
  return $twin_master
}

# A cell the swap may take: combinational, no clock net at its output.
proc vt_swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|FILLER|DECAP|TAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

set vt_swapped {}
set vt_barred {}

# HOLD BY VT
# The ECO's reroute can take back hold that its repair left: in run r48 an
# input path (l1_ret_tag[14] into a register behind the far-sink repeater's
# leaf) read +5.1 ps after the ECO's repair and -0.4 ps at FF on its extracted
# wires, and sign-off, whose reference register for the port budgets lies
# 2.0 ps earlier at FF, read -0.7 ps with the first round below alone. Each
# combinational cell on a path under the hold margin, at any corner, becomes
# its next slower twin (SLVT to LVT, LVT to RVT), which has the same footprint
# and pins, so no wire changes. A round of swaps stands only if hold over the
# design gets better, setup stays at its figure before the round or over the
# setup margin, and no pin over its slew or capacitance limit is added. These
# swaps come first: an input path that they leave under the input margin is
# made faster below by its other cells, and the later swaps leave these cells
# alone. A path under 0 ps whose cells have no slower twin left takes one for
# its capture register instead, whose own launch the setup condition then
# covers: in run r49 scan_in[12], through a hold buffer and an input buffer
# both in RVT, read -1.4 ps at FF into the SI pin of an SLVT register.
set vt_hold_fix_margin 4.0
proc vt_slower {inst} {
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin] || [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master ne "NULL"} {
      return $twin_master
    }
  }
  return ""
}
proc vt_electrical_count {} {
  set file $::out_dir/6_final_vt_hold_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set channel [open $file]
  set count 0
  foreach line [split [read $channel] \n] {
    if {[string match {*(VIOLATED)} $line]} {
      incr count
    }
  }
  close $channel
  return $count
}
set vt_slowed {}
for {set round 1} {$round <= 2} {incr round} {
  set hold_before [worst_slack -min]
  if {$hold_before >= $vt_hold_fix_margin} break
  set setup_before [worst_slack -max]
  set electrical_before [vt_electrical_count]
  set round_swaps {}
  set ends [find_timing_paths -path_delay min -slack_max $vt_hold_fix_margin \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set path_slowed 0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set inst [vt_db_inst [get_full_name $cell]]
      if {$inst eq "NULL"} continue
      set name [$inst getName]
      if {[dict exists $round_swaps $name]} {
        set path_slowed 1
        continue
      }
      if {![vt_swappable $inst]} continue
      set twin [vt_slower $inst]
      if {$twin eq ""} continue
      dict set round_swaps $name [[$inst getMaster] getName]
      $inst swapMaster $twin
      set path_slowed 1
    }

    # Capture register of a miss with no slower cell left
    if {$path_slowed || [get_property $end slack] >= 0.0} continue
    set inst [vt_db_inst [get_full_name [get_cells -of_objects [get_property $end endpoint]]]]
    if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set twin [vt_slower $inst]
    if {$twin eq "" || [dict exists $round_swaps [$inst getName]]} continue
    dict set round_swaps [$inst getName] [[$inst getMaster] getName]
    $inst swapMaster $twin
  }
  if {[dict size $round_swaps] == 0} {
    puts [format "vt_swap: hold round %d, %d endpoints under %.1f ps, no cell slower" $round [llength $ends] $vt_hold_fix_margin]
    break
  }
  vt_annotate
  set hold_after [worst_slack -min]
  set setup_after [worst_slack -max]
  set electrical_after [vt_electrical_count]
  set kept [expr {$hold_after > $hold_before && $setup_after >= min($setup_before, $vt_setup_margin)
    && $electrical_after <= $electrical_before}]
  puts [format "vt_swap: hold round %d, %d endpoints under %.1f ps, %d cells slower, hold %.1f to %.1f ps, setup %.1f to %.1f ps, %d to %d electrical violations, %s" \
    $round [llength $ends] $vt_hold_fix_margin [dict size $round_swaps] $hold_before $hold_after \
    $setup_before $setup_after $electrical_before $electrical_after [expr {$kept ? "kept" : "undone"}]]
  dict for {name master} $round_swaps {
    if {$kept} {
      puts "vt_swap: hold path cell $name $master -> [[[$vt_block findInst $name] getMaster] getName]"
      if {![dict exists $vt_slowed $name]} {
        dict set vt_slowed $name $master
      }
    } else {
      [$vt_block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
  }
  if {!$kept} {
    vt_annotate
    break
  }
}
set channel [open $out_dir/6_final_vt_hold.txt w]
dict for {name old_master} $vt_slowed {
  puts $channel "$name $old_master [[[$vt_block findInst $name] getMaster] getName]"
}
close $channel

# INPUT PATHS AGAINST THE WHOLE BLOCK'S MEAN
# Sign-off counts the port budgets from the mean clock arrival at the top's
# own registers, and flat timing (scripts/flat_timing.tcl) at every register,
# the tiles' included, whose mean lies later: an input path read 13.5 ps less
# there in run r44 (l1_ret_tag[14] into the enable of a clock gate, +13.1 ps
# here and -0.4 ps flat) and 16.4 ps less in run r43. Outputs gain by the same
# offset. So paths from inputs under a margin of 20 ps take the swaps below
# first, and a clock gate at the end of one takes its next faster flavour:
# the RVT ICGx2 needs 81 ps of enable setup at SS, and its LVT twin 26 ps
# less, for a clock 5.2 ps earlier at its output (run r44). These swaps stand
# only if setup and hold over the whole design stay at their figures before
# them or over the margins.
set vt_input_margin 20.0
proc vt_faster {inst} {
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin] || [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master ne "NULL"} {
      return $twin_master
    }
  }
  return ""
}
set vt_setup_before [worst_slack -max]
set vt_hold_before [worst_slack -min]
set input_swaps {}
set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -slack_max $vt_input_margin \
  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [vt_db_inst [get_full_name $cell]]
    if {$inst eq "NULL" || [dict exists $input_swaps [$inst getName]] || [dict exists $vt_slowed [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[get_property $pin direction] eq "input" && [string match ICG* $master]
        && [lindex [get_property $end points] end] eq $point} {
      set twin [vt_faster $inst]
    } elseif {[get_property $pin direction] eq "output" && [vt_swappable $inst]} {
      set twin [vt_twin $inst]
    } else {
      continue
    }
    if {$twin eq ""} continue
    dict set input_swaps [$inst getName] $master
    $inst swapMaster $twin
  }
}
if {[dict size $input_swaps] > 0} {
  vt_annotate
  set setup_after [worst_slack -max]
  set hold_after [worst_slack -min]
  set kept [expr {$setup_after >= min($vt_setup_before, $vt_setup_margin)
    && $hold_after >= min($vt_hold_before, $vt_hold_margin)}]
  puts [format "vt_swap: %d input paths under %.1f ps, %d cells faster, setup %.1f ps, hold %.1f ps, %s" \
    [llength $ends] $vt_input_margin [dict size $input_swaps] $setup_after $hold_after [expr {$kept ? "kept" : "undone"}]]
  dict for {name master} $input_swaps {
    if {$kept} {
      puts "vt_swap: input path cell $name $master -> [[[$vt_block findInst $name] getMaster] getName]"
      dict set vt_swapped $name $master
    } else {
      [$vt_block findInst $name] swapMaster [[ord::get_db] findMaster $master]
      dict set vt_barred $name 1
    }
  }
  if {!$kept} {
    vt_annotate
  }
} else {
  puts [format "vt_swap: %d input paths under %.1f ps, no cell faster" [llength $ends] $vt_input_margin]
}

for {set pass 1} {$pass <= 3} {incr pass} {
  for {set round 1} {$round <= 20} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $vt_setup_margin \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} break
    set round_swaps 0
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [vt_db_inst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} continue
        set name [$inst getName]
        if {[dict exists $vt_swapped $name] || [dict exists $vt_barred $name] || [dict exists $vt_slowed $name]} continue
        if {![vt_swappable $inst]} continue
        set twin [vt_twin $inst]
        if {$twin eq ""} continue
        dict set vt_swapped $name [[$inst getMaster] getName]
        $inst swapMaster $twin
        incr round_swaps
      }
    }
    if {$round_swaps > 0} {
      vt_annotate
    }
    puts "vt_swap: pass $pass round $round, [llength $ends] endpoints under $vt_setup_margin ps, $round_swaps cells to SLVT, setup [format %.1f [worst_slack -max]] ps"
    if {$round_swaps == 0} break
  }

  # HOLD AND ELECTRICAL
  set undone 0
  dict for {name old_master} $vt_swapped {
    set worst_hold ""
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && ($worst_hold eq "" || $slack < $worst_hold)} {
        set worst_hold $slack
      }
    }
    if {$worst_hold ne "" && $worst_hold < $vt_hold_margin} {
      [$vt_block findInst $name] swapMaster [[ord::get_db] findMaster $old_master]
      dict unset vt_swapped $name
      dict set vt_barred $name 1
      incr undone
      puts "vt_swap: $name back to $old_master, hold [format %.1f $worst_hold] ps"
    }
  }
  if {$undone > 0} {
    vt_annotate
  }
  report_check_types -max_slew -max_capacitance -violators > $out_dir/6_final_vt_electrical.rpt
  set channel [open $out_dir/6_final_vt_electrical.rpt]
  foreach line [split [read $channel] \n] {
    if {![string match {*(VIOLATED)} $line]} continue
    # The report escapes no bracket; the database escapes those of instance
    # names.
    set pin_name [lindex $line 0]
    set slash [string last / $pin_name]
    if {$slash < 0} continue
    set inst [vt_db_inst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "vt_swap: no instance for $pin_name in the electrical report"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "vt_swap: no net at $pin_name in the electrical report"
    }
    foreach net_iterm [[$iterm getNet] getITerms] {
      set name [[$net_iterm getInst] getName]
      if {[dict exists $vt_swapped $name]} {
        [$net_iterm getInst] swapMaster [[ord::get_db] findMaster [dict get $vt_swapped $name]]
        dict unset vt_swapped $name
        dict set vt_barred $name 1
        incr undone
        puts "vt_swap: $name back, electrical limit at $pin_name"
      }
    }
  }
  close $channel
  if {$undone == 0} break
  vt_annotate
}

set channel [open $out_dir/6_final_vt_swaps.txt w]
dict for {name old_master} $vt_swapped {
  puts $channel "$name $old_master [[[$vt_block findInst $name] getMaster] getName]"
}
close $channel
puts "vt_swap: [dict size $vt_swapped] cells to SLVT, [dict size $vt_barred] undone, [dict size $vt_slowed] slower for hold, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
