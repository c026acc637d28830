# One slice input moved onto the net of its neighbour bit, written as a new database
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set slice [$block findInst u_slice_4]
set moved [$slice findITerm {port_msg0[51]}]
set other [[$slice findITerm {port_msg0[50]}] getNet]
if {$moved eq "NULL" || $other eq "NULL" || [$moved getNet] eq $other} {
  error "logical_drivers_fault: no distinct nets at u_slice_4/port_msg0\[51:50\]"
}
$moved disconnect
$moved connect $other
write_db $::env(FAULT_DB)
