source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULTS_DIR)/3_1_global_place.odb
source [file join [file dirname [info script]] .. spares.tcl]

# thirty-six groups: the first over the front end, both link queues, the apb slave, the row and
# column controllers and both copies of the stall register, the rest where the registers lie
# farthest from a group, then refined in twenty rounds, since farthest-point alone left the top's
# worst register 22.2 um from a group in release 1.3, over release 1.1's 21.6 um
spare_groups 36 {
  frontend {u_frontend.[a-t]*}
  link_in  {u_frontend.u_link_in.*}
  link_out {u_frontend.u_link_out.*}
  apb      {u_apb.*}
  rowctl0  {u_rowctl0.*}
  rowctl1  {u_rowctl1.*}
  colctl0  {u_colctl0.*}
  colctl1  {u_colctl1.*}
  colctl2  {u_colctl2.*}
  colctl3  {u_colctl3.*}
  stall0   {u_stall.stall_q*0*]*}
  stall1   {u_stall.stall_q*1*]*}
} 20

write_db $::env(RESULTS_DIR)/3_1_spares.odb
