source flow/common.tcl

set mode $::env(HANDOFF_MODE)
read_db $out_dir/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $out_dir/6_final.spef
}

# MODE CONSTRAINTS
# The port delays count from the register whose clock arrival lies nearest
# the mean at every corner, so they are written after the routed tree is
# timed, and the written file names that register's clock pin.
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# INSERTION DELAY
# The mean clock arrival at the registers, each clock and corner, for the
# integration notes.
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  foreach corner $corners {
    puts [format "mode_sdc: %s %s mean arrival of %s at %s %.1f ps" $design $mode $name $corner \
      [mean_clock_arrival $name $corner]]
  }
}
puts "mode_sdc: $design $mode written to $::env(HANDOFF_SDC) with corners $corners"
