# UTILIZATION
set tile_utilization 0.54
set top_utilization 0.56      ;# of the top's area free of macros and halos

# OUTLINE
# Frozen with the RTL: a later change of cell area moves the utilization, not the die.
set tile_core_height 699.30
set top_core {3556.80 1765.26}
set pin_corner 10.0           ;# pins kept off the die corners

# TILE BLOCK
set tile_channel 30.0         ;# between tiles, in both directions
set tile_halo 5.0             ;# kept free of top cells for access to the tile pins
set tile_margin_x 4.8
set tile_margin_y 3.78

# SRAM ROWS
set sram_halo 10.0
set sram_gap 60.0             ;# between macros of a row, room to reach their pins
set feed_band 30.0            ;# least height from an SRAM halo to the tiles, for address and feed drivers
set bank_master RM_IHPSG13_1P_256x32_c2_bm_bist

# TOP
set top_margin_x 10.08
set top_margin_y 11.34
set east_strip 40.32          ;# record merger and output registers

# Each tie cell serves up to eight tied pins once the chains are stitched.
proc tie_area {loads} {
  expr {ceil($loads / 8.0) * 1.92 * 3.78}
}

# A bank stands over the feed pins of its two tiles, which lie at the same place on each tile, one
# SRAM pitch apart. The bank therefore reaches furthest east when the collection group ends at the
# tile's pin corner, in steps of 20 um.
proc bank_offset {die_width} {
  global bank_master sram_gap feed_span tile_margin_x pin_corner
  set pitch [expr {[sram_width $bank_master] + $sram_gap}]
  set room [expr {$die_width / 2 - $pitch - $feed_span / 2 - $tile_margin_x - $pin_corner}]
  expr {floor($room / 20.0) * 20}
}

proc sram_width {name} {
  set master [[ord::get_db] findMaster $name]
  expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
