# Spare cell groups of the tile (specification, Spare cells): forty groups, the first over the
# pipeline, the register file's read and write logic and the four mailboxes, the rest where the
# registers lie farthest from a group. Sourced at the end of global placement, after the chains are
# stitched, so that no spare joins one.
source [file join [file dirname [info script]] .. spares.tcl]

spare_groups 40 {
  decode        {d_*}
  execute       {e_control* e_valid* e_thread* e_bypass* e_mac* e_simd* e_leave*}
  regfile_read  {e_operand*}
  regfile_write {w_*}
  mailbox0      {g_mailbox*0*.u_mailbox.*}
  mailbox1      {g_mailbox*1*.u_mailbox.*}
  mailbox2      {g_mailbox*2*.u_mailbox.*}
  mailbox3      {g_mailbox*3*.u_mailbox.*}
}
