# A row laid across the channel of pair 0, where no row may stand

set block [ord::get_db_block]
set west [[$block findInst {g_entry\[0\].u_data/u_macro}] getBBox]
set row [lindex [$block getRows] 0]
set site [$row getSite]
odb::dbRow_create $block channel_row $site [expr {[$west xMax] + 4000}] [expr {[$west yMin] + 10 * [$site getHeight]}] \
  R0 HORIZONTAL 20 [$site getWidth]
