set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set corners [expr {[info exists ::env(VIEWS_CORNERS)] ? $::env(VIEWS_CORNERS) : {}}]

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(KIT_DIR)/$sram.lef

# libraries, one set per corner
if { [llength $corners] > 1 } {
  define_corners {*}$corners
}
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$scope $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty {*}$scope $::env(KIT_DIR)/$sram.lib
}

read_def $::env(LAYOUT_DEF)

# extracted wires of the sign-off run
if { [info exists ::env(VIEWS_SPEF_DIR)] } {
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$scope $::env(VIEWS_SPEF_DIR)/$corner.spef
  }
}
