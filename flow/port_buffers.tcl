# every data input meets a buffer of its own
# Timing repair may rebuffer an input port and leave a logic gate on the pin.
# A buffer is put back where that happened, and every port buffer is then
# held so that later repairs keep it.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name in $clock_ports } {
    continue
  }
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set loads [$net getITerms]
  set buffered [expr { [llength $loads] == 1 && [string match sky130_fd_sc_hd__buf_* [[[[lindex $loads 0] getInst] getMaster] getName]] }]
  if { !$buffered } {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$net getName]] \
      -buffer_name port_input_$added -net_name port_input_${added}_net
    incr added
  }
  set_dont_touch [get_cells [[[lindex [[$bterm getNet] getITerms] 0] getInst] getName]]
}
puts "Port buffers: $added inputs buffered again"
