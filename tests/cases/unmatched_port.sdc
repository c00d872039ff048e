# the func constraints plus one on a port that the design lacks, which the
# placed-design check must reject
source [file join [file dirname [info script]] .. .. constraints santee_pcd_func.sdc]
set_input_delay 1.0 -clock clk [get_ports event2_valid]
