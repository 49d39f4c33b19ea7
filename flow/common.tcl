set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}

# The kit's Liberty has known harmless faults in arcs of a few cells.
suppress_message STA 1111
suppress_message STA 1212
suppress_message PPL 70

set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
set corner_libs [dict create slow SS fast FF typical TT]
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get $corner_libs $corner]
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_2\[0-2\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lef $::env(BLOCK_LEFS) {
    set view [file rootname $lef]_$corner.lib
    if {[file exists $view]} {
      read_liberty -corner $corner $view
    }
  }
}

# Small cells crowd the pins, DFFHQx4 has no scan twin and latches are not used.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* ICG*}

# SUPPLY STRAPS
# Shared by the pin placement, which keeps M5 and M6 pins off the straps.
set strap_m5 {0.120 0.072 5.400 0.300}
set strap_m6 {0.288 0.096 5.400 0.513}

# Whether x (or y) in um lies on a VDD or VSS strap of {width spacing pitch offset}.
proc on_strap {position strap clearance} {
  lassign $strap width spacing pitch offset
  set phase [expr {fmod($position - $offset + $pitch, $pitch)}]
  set span [expr {2 * $width + $spacing}]
  return [expr {$phase > $pitch - $clearance || $phase < $span + $clearance}]
}

# Wire estimates of the level (WIRE_RC in flow/flow.mk) over the platform's
# layer figures: each kind takes {R C} per um or the figures of one layer.
proc set_wire_estimates {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  dict for {kind value} $::env(WIRE_RC) {
    if {[llength $value] == 2} {
      set_wire_rc -$kind -resistance [lindex $value 0] -capacitance [lindex $value 1]
    } else {
      set_wire_rc -$kind -layer $value
    }
  }
}

# Stops on endpoints that no constraint reaches.
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts $text
    error "unconstrained or unclocked endpoints, see $report"
  }
}

# Stops on any cell with a supply pin left unconnected.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}
