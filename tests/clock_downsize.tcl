set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(LAYOUT_DEF)

# every clock buffer down to the smallest size
set block [ord::get_db_block]
set smallest [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set count 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]] } {
      $inst swapMaster $smallest
      incr count
    }
  }
}
if { $count == 0 } {
  error "no clock buffer found in $::env(LAYOUT_DEF)"
}
puts "Downsized $count clock buffers"
write_def $::env(BAD_DEF)
