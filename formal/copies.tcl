# One copy of the design in its environment, flattened and on a single clock
set macros [glob models/fake*.sv]
set models [list models/ICGx1_ASAP7_75t_L.sv]
set environment formal/environment.sv

proc read_copy {name rtl_dir reset_cycles exposed} {
  global macros models environment
  set sources {}
  foreach file $::env(SOURCES) {
    lappend sources [file join $rtl_dir [file tail $file]]
  }
  design -reset
  read_verilog -sv -lib {*}$macros
  read_slang --top formal_environment -G RESET_CYCLES=$reset_cycles \
      --ignore-timing --ignore-assertions {*}$models {*}$sources $environment
  hierarchy -top formal_environment
  yosys proc
  flatten
  opt_expr -mux_undef
  opt_clean

  # Macros at their pins
  # Each SRAM instance is taken out, its read data becomes an input and every other pin an
  # output. Both copies then get the same read data, and their pins are compared, which holds
  # the contents of every SRAM equal in both copies.
  expose -evert t:fakeram7_256x32 t:fakeram_32x46 t:fakeregfile_64x64 t:fakeram7_64x28
  delete -port w:*.u_ram.clk w:*.u_ram.wclk w:*.u_ram.rclk
  hierarchy -top formal_environment

  # Internal signals that are compared as well
  foreach signal $exposed {
    expose w:$signal
  }

  # Single clock
  # Every flop is clocked by clk, directly or through an integrated clock gate, and every gate
  # enable settles before the rising edge. The gated flops therefore become enable flops on clk.
  # The second pass takes the gates that are clocked by the AXI clock, itself a gated clock.
  memory -nomap
  memory_map
  opt_clean
  formalff -declockgate
  opt_clean
  formalff -declockgate
  opt -fast
  select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$sr t:\$_DLATCH_* t:\$mem_v2 t:fake*

  # Out-of-range selects and undriven bits read 0 in both copies.
  setundef -undriven -zero
  setundef -zero
  opt -fast
  dffunmap
  select -assert-count 1 t:\$dff %ci1:+\[CLK\] t:\$dff %d

  yosys rename formal_environment $name
  design -stash $name
}
