set work $::env(MITER_WORK)
set step $::env(MITER_STEP)
set top $::env(MITER_TOP)

# Writes the ports of module $name, without its logic, to $file.
proc write_ports {name file} {
  yosys design -save whole
  yosys delete $name/c:*
  yosys opt_clean -purge $name
  yosys write_json $file
  yosys design -load whole
}

switch $step {
  rtl {
    # RTL
    yosys read_verilog $work/models/cells.v
    foreach file $::env(MITER_RTL) {
      yosys read_verilog -defer $file
    }
    yosys hierarchy -check -top $top
    yosys proc
    yosys flatten -noscopeinfo
    yosys memory -nomap
    yosys memory_map
    yosys opt_clean

    # Only plain rising-edge flops are cut; any other storage stops the check,
    # and so does a falling-edge flop, which the cut leaves in place.
    yosys select -assert-none t:\$adff* t:\$aldff* t:\$dffsr* t:\$dffe t:\$sdff* t:\$dlatch* t:\$adlatch t:\$sr t:\$ff t:\$mem*
    yosys rename -enumerate -pattern register_% t:\$dff
    yosys write_json $work/rtl_registers.json

    # CUT
    yosys techmap -map $work/models/cut_dff.v t:\$dff
    yosys select -assert-none t:\$dff
    yosys expose -evert t:cut_point
    yosys select -assert-none t:cut_point
    yosys techmap
    yosys opt_clean

    # An X of the RTL, from a read past the end of an array, takes the other
    # input of its multiplexer, and any X left and any undriven RTL net read
    # 0. An X may match either value, so this only picks one of them; where
    # synthesis picked another, a limit in the pairing rules keeps the X out.
    yosys opt_expr -mux_undef
    yosys setundef -undriven -zero
    yosys setundef -zero
    yosys rename $top gold
    yosys hierarchy -top gold
    write_ports gold $work/gold_ports.json
    yosys write_rtlil $work/gold.il
  }

  netlist {
    # NETLIST
    yosys read_verilog $work/models/cells.v
    foreach lib [glob $work/lib/*.lib] {
      yosys read_liberty $lib
    }
    yosys read_verilog $::env(MITER_NETLIST)
    yosys hierarchy -check -top $top
    yosys flatten -noscopeinfo
    yosys delete t:FILLER* t:DECAP* t:TAPCELL*

    # Every kit cell must be flattened into logic; an instance left over
    # is a cell without a model.
    yosys expose -evert t:cut_point
    yosys select -assert-none t:* t:\$* %d
    yosys opt_clean
    yosys check -assert
    yosys rename $top gate
    yosys hierarchy -top gate
    write_ports gate $work/gate_ports.json
    yosys write_rtlil $work/gate.il
  }

  miter {
    # MITER
    yosys read_rtlil $work/gold.il
    yosys read_rtlil $work/gate.il
    yosys read_verilog $work/miter.v
    yosys hierarchy -check -top miter
    yosys flatten -noscopeinfo
    yosys opt_clean
    yosys techmap
    yosys opt -fast
    yosys aigmap
    yosys select -assert-none t:* t:\$_AND_ %d t:\$_NOT_ %d
    yosys write_aiger -map $work/miter.map $work/miter.aig
  }

  default {
    error "rtl_miter: unknown step $step"
  }
}
