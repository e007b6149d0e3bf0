# UTILIZATION
set tile_utilization 0.54
set top_utilization 0.56      ;# of the top's area free of macros and halos

# TILE BLOCK
set tile_channel 30.0         ;# between tiles, in both directions
set tile_halo 5.0             ;# kept free of top cells for access to the tile pins
set tile_margin_x 4.8
set tile_margin_y 3.78

# SRAM ROWS
set sram_halo 10.0
set sram_gap 60.0             ;# between macros of a row, room to reach their pins
set feed_band 30.0            ;# least height from an SRAM halo to the tiles, for address and feed drivers
set west_row_end 700.0        ;# west of the SRAM rows, for the expanders beside the channel maps
set bank_master RM_IHPSG13_1P_256x32_c2_bm_bist
set table_masters {RM_IHPSG13_1P_256x48_c2_bm_bist}   ;# west of the bank; the geometry halves stand east of it

# TOP
set top_margin_x 10.08
set top_margin_y 11.34
set east_strip 40.32          ;# record merger and output registers

# Each tie cell serves up to eight tied pins once the chains are stitched.
proc tie_area {loads} {
  expr {ceil($loads / 8.0) * 1.92 * 3.78}
}

# The 2:1 outline. Its core holds the macros with their halos and the top's free area at its
# utilization, and the tiles take all of its height left by the SRAM rows, their halos, the feed
# bands and the channel. The die is then the core and the margin.
#   tile_area, top_area: placed cell area of a tile and of the top's own logic
#   srams: width and height of each SRAM
proc derive_outline {tile_area top_area srams} {
  global tile_utilization top_utilization tile_channel tile_halo tile_margin_x tile_margin_y
  global sram_halo sram_gap feed_band top_margin_x top_margin_y row_height east_strip west_row_end
  global bank_master table_masters
  set tile_core [expr {$tile_area / $tile_utilization}]
  set free [expr {$top_area / $top_utilization}]
  set sram_area 0.0
  foreach sram $srams {
    lassign $sram width height
    set sram_area [expr {$sram_area + ($width + 2 * $sram_halo) * ($height + $sram_halo)}]
    set sram_height $height
  }

  set tile_height 600.0
  for {set step 0} {$step < 20} {incr step} {
    set tile_width [expr {$tile_core / ($tile_height - 2 * $tile_margin_y) + 2 * $tile_margin_x}]
    set tiles [expr {4 * ($tile_width + 2 * $tile_halo) * ($tile_height + 2 * $tile_halo)}]
    set core [expr {$free + $sram_area + $tiles}]
    set core_height [core_height_2to1 $core]
    set tile_height [expr {($core_height - 2 * ($sram_height + $sram_halo + $feed_band) - $tile_channel) / 2}]
  }
  set tile_core_height [expr {floor(($tile_height - 2 * $tile_margin_y) / $row_height) * $row_height}]
  set core_width [expr {2 * $core_height + 4 * $top_margin_y - 2 * $top_margin_x}]

  # A bank centred over the tile boundary leaves the tables little room at the west end, so the
  # SRAM rows move east until the row end is wide enough.
  set west_strip [expr {$core_width - 2 * $tile_width - $tile_channel - $east_strip}]
  set bank_width [sram_width $bank_master]
  set row_end [expr {$west_strip + $tile_width + $tile_channel / 2 - 1.5 * $bank_width - $sram_gap - $sram_halo}]
  foreach master $table_masters {
    set row_end [expr {$row_end - [sram_width $master] - $sram_gap}]
  }
  set bank_offset [expr {max(0.0, $west_row_end - $row_end)}]

  dict create tile_core_area $tile_core tile_core_height $tile_core_height \
    top_free_area $free sram_area $sram_area tile_area [expr {$tiles / 4}] \
    core_height $core_height core_width $core_width west_strip $west_strip bank_offset $bank_offset
}

proc sram_width {name} {
  set master [[ord::get_db] findMaster $name]
  expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Core height of a 2:1 die whose core has the given area: with margins mx and my, the core width is
# 2 h + a with a = 4 my - 2 mx, so 2 h^2 + a h = area.
proc core_height_2to1 {area} {
  global top_margin_x top_margin_y
  set a [expr {4 * $top_margin_y - 2 * $top_margin_x}]
  expr {(-$a + sqrt($a ** 2 + 8 * $area)) / 4}
}
