# First data macro turned R0, so its pins face west and away from its channel

set macro [[ord::get_db_block] findInst {g_entry\[0\].u_data/u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
