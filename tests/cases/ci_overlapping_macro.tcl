# Duplicate tag moved onto the tag macro

set tag [[ord::get_db_block] findInst u_tag/u_macro]
set duplicate [[ord::get_db_block] findInst u_dup_tag/u_macro]
$duplicate setPlacementStatus PLACED
$duplicate setLocation {*}[$tag getLocation]
$duplicate setPlacementStatus FIRM
