# An entry register of pair 1 moved to the south-west corner, out of its region

set inst [[ord::get_db_block] findInst {g_entry\[2\].u_entry_match/entry\[5\]$_DFF_P_}]
$inst setLocation 10000 10000
