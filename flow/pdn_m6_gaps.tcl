# ============================================================================
# pdn_m6_gaps.tcl
# M6 straps kept out of the SRAM pin bands
# ============================================================================

# Every rd_out and wd_in pin of an SRAM stands on its own M4 track, so the
# escapes at the pin faces need M6 as well, which also carries the nets
# across the inner SRAMs. Over the height of the pin bands the M6 pairs
# stand only in the gaps between the bands; above and below they keep the
# core grid's 10.8 um pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_low [expr { [[$block getCoreArea] yMin] / double($dbu) }]
set core_high [expr { [[$block getCoreArea] yMax] / double($dbu) }]
set strap_width 0.288
set pair_step 5.40
set clearance [expr { $strap_width / 2.0 + 0.2 }]

# Pin bands of all SRAMs, merged
set bands {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(SRAM_MASTER) } {
    continue
  }
  foreach bus { rd_out wd_in } {
    set low 1e9
    set high -1e9
    foreach iterm [$inst getITerms] {
      if { ![string match "${bus}\\\[*" [[$iterm getMTerm] getName]] } {
        continue
      }
      set box [$iterm getBBox]
      set low [expr { min($low, [$box yMin] / double($dbu)) }]
      set high [expr { max($high, [$box yMax] / double($dbu)) }]
    }
    if { $high < $low } {
      error "pdn: [$inst getName] has no $bus pins"
    }
    lappend bands [list [expr { $low - $clearance }] [expr { $high + $clearance }]]
  }
}
set merged {}
foreach band [lsort -real -index 0 $bands] {
  lassign $band low high
  if { [llength $merged] > 0 && $low <= [lindex $merged end 1] } {
    lset merged end 1 [expr { max([lindex $merged end 1], $high) }]
  } else {
    lappend merged [list $low $high]
  }
}
set span_low [lindex $merged 0 0]
set span_high [lindex $merged end 1]

# Core grid pairs wholly below and above the bands
set below 0
set above {}
for { set power [expr { $core_low + 2.70 }] } { $power + $pair_step < $core_high } { set power [expr { $power + 10.80 }] } {
  if { $power + $pair_step < $span_low } {
    incr below
  } elseif { $power > $span_high } {
    lappend above $power
  }
}
if { $below > 0 } {
  add_pdn_stripe -grid core -layer M6 -width $strap_width -pitch 10.80 -offset 2.70 -spacing 5.112 \
    -number_of_straps $below
}
if { [llength $above] > 0 } {
  add_pdn_stripe -grid core -layer M6 -width $strap_width -pitch 10.80 \
    -offset [expr { [lindex $above 0] - $core_low }] -spacing 5.112 -number_of_straps [llength $above]
}

# One pair centred in each gap that holds it
set gaps 0
foreach first [lrange $merged 0 end-1] second [lrange $merged 1 end] {
  set gap_low [lindex $first 1]
  set gap_high [lindex $second 0]
  if { $gap_high - $gap_low < $pair_step } {
    continue
  }
  set power [expr { ($gap_low + $gap_high - $pair_step) / 2.0 }]
  add_pdn_stripe -grid core -layer M6 -width $strap_width -pitch 10.80 \
    -offset [expr { $power - $core_low }] -spacing 5.112 -number_of_straps 1
  incr gaps
}
puts [format "pdn: M6 pairs %d below %.2f um, %d in gaps between pin bands, %d above %.2f um" \
  $below $span_low $gaps [llength $above] $span_high]
