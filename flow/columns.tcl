# ============================================================================
# columns.tcl
# Channel and middle column widths from the core width
# ============================================================================

# What the four SRAM columns leave of the core width is shared between the
# two channels and the middle column in proportion to their least widths,
# or to the shares that a part gives. Returns the channel and middle widths.
proc column_widths { core_width sram_width site_width } {
  set channel_min $::env(CHANNEL_WIDTH_MIN)
  set middle_min $::env(MIDDLE_WIDTH_MIN)
  set channel_share [expr { [info exists ::env(CHANNEL_WIDTH_SHARE)] ? $::env(CHANNEL_WIDTH_SHARE) : $channel_min }]
  set middle_share [expr { [info exists ::env(MIDDLE_WIDTH_SHARE)] ? $::env(MIDDLE_WIDTH_SHARE) : $middle_min }]
  set spare [expr { $core_width - 4.0 * $sram_width }]
  set channel [expr { floor($spare * $channel_share / (2.0 * $channel_share + $middle_share) / $site_width) \
    * $site_width }]
  set middle [expr { $spare - 2.0 * $channel }]
  return [list $channel $middle]
}

# Bottom of the SRAM columns: SOUTH_BAND_SHARE of the height that they
# leave, on a row edge. The macro script may then step the lower SRAMs up
# by a few rows, until their pins meet the M4 tracks.
proc column_bottom { core_bottom core_top column_height row_height } {
  set bottom [expr { $core_bottom + $::env(SOUTH_BAND_SHARE) * ($core_top - $core_bottom - $column_height) }]
  return [expr { $core_bottom + round(($bottom - $core_bottom) / $row_height) * $row_height }]
}
