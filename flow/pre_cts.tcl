# Clock tree of a partition: wire estimate, cells, and the SRAM clock pins

# Clock wires are estimated on M5, where the trunks are routed, in place of
# the platform's averaged value, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

set_cts_config -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers, and their inputs would then need far more hold
# buffers. Their clock pins are taken off any clock net that also reaches
# registers, and post_cts.tcl hangs them back on the register tree. A clock
# that reaches only SRAMs (ring_clk in the slice) keeps them.
proc reaches_registers { net } {
  foreach iterm [$net getITerms] {
    if { ![[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK" } {
      return 1
    }
  }
  return 0
}

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net eq "NULL" || ![reaches_registers $net] } continue
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the register clock nets"
