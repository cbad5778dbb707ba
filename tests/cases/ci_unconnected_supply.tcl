# Dependency macro with its VDD pin off the grid

set macro [[ord::get_db_block] findInst u_dep_macro/u_macro]
[$macro findITerm VDD] disconnect
