# Rows out of the channels, then tap and end cells

set block [ord::get_db_block]

# Rows cross the channels between engines, where tapcell would still put taps. Each row that
# meets a full placement blockage is split into the pieces on either side of it.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} { continue }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} { continue }
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} { continue }
    set site [$row getSite]
    set site_w [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [$row_box yMin]
    set west_sites [expr {max(0, ([$box xMin] - [$row_box xMin]) / $site_w)}]
    set east_x [expr {[$row_box xMin] + int(ceil(([$box xMax] - [$row_box xMin]) / double($site_w))) * $site_w}]
    set east_sites [expr {max(0, ([$row_box xMax] - $east_x) / $site_w)}]
    set west_x [$row_box xMin]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $west_x $row_y $orient HORIZONTAL $west_sites $site_w
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_w
    }
  }
}

# Taps every 25 um keep each cell within 12.5 um of one; end cells are taps too, so the short
# rows of the port column have one at each end.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
