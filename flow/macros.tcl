# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# Round a width up to whole sites
proc sites {width} {
  global site_width
  expr {ceil($width / $site_width - 1e-6) * $site_width}
}

# List the instances of one macro, sorted by name
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  set named [lmap inst $found {list [$inst getName] $inst}]
  lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}
}

# Place one macro, fixed, with its halo
proc put_macro {inst x y orient} {
  global dbu macro_halo
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "macro %-48s %-2s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# Add a soft blockage over a pin channel, so that global placement leaves it to
# the pin wiring and the hold buffers that repair adds later
proc channel_blockage {x1 y1 x2 y2} {
  global dbu
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# Region widths
set deskew_master [[ord::get_db] findMaster $deskew_macro]
set deskew_width [sites [expr {[$deskew_master getWidth] / double($dbu)}]]
set deskew_height [expr {[$deskew_master getHeight] / double($dbu)}]
set deskew_pitch [expr {$deskew_width + [sites $deskew_channel]}]
set cbuf_master [[ord::get_db] findMaster $cbuf_macro]
set cbuf_width [sites [expr {[$cbuf_master getWidth] / double($dbu)}]]
set cbuf_height [expr {[$cbuf_master getHeight] / double($dbu)}]
set cbuf_pitch [expr {$cbuf_width + [sites $cbuf_channel]}]

set columns [expr {$core_ux - $core_lx - 3 * $deskew_pitch - 8 * $cbuf_pitch}]
set shares [expr {[dict get $column_shares west] + [dict get $column_shares control] + [dict get $column_shares egress]}]
set west_width [sites [expr {$columns * [dict get $column_shares west] / $shares}]]
set control_width [sites [expr {$columns * [dict get $column_shares control] / $shares}]]
set deskew_x [expr {$core_lx + $west_width}]
set control_x [expr {$deskew_x + 3 * $deskew_pitch}]
set cbuf_x [expr {$control_x + $control_width}]
set egress_x [expr {$cbuf_x + 8 * $cbuf_pitch}]
puts [format "regions: west %.3f, deskew %.3f, control %.3f, client buffer %.3f, egress %.3f to %.3f" \
  $core_lx $deskew_x $control_x $cbuf_x $egress_x $core_ux]

# Deskew macros
# Instance 0 lines the north edge and instance 1 the south edge. Each macro is R0,
# with its pins on the west edge facing a channel that opens into the band.
set deskew [macros_of $deskew_macro]
if {[llength $deskew] != 6} {
  error "expected 6 deskew macros, found [llength $deskew]"
}
foreach unit {0 1} {
  set group {}
  foreach inst $deskew {
    if {[regexp "u_deskew$unit\[^0-9\]" [$inst getName]]} {
      lappend group $inst
    }
  }
  if {[llength $group] != 3} {
    error "expected 3 macros in deskew instance $unit, found [llength $group]"
  }
  set y [expr {$unit == 0 ? $core_uy - $deskew_height : $core_ly}]
  set index 0
  foreach inst $group {
    set channel_x [expr {$deskew_x + $index * $deskew_pitch}]
    put_macro $inst [expr {$channel_x + [sites $deskew_channel]}] $y R0
    channel_blockage $channel_x $y [expr {$channel_x + [sites $deskew_channel]}] [expr {$y + $deskew_height}]
    incr index
  }
}

# Client-buffer macros
# Bank b takes the b-th slot from the west. Its low macro lines the north edge and
# its high macro the south edge. Each is MY, with its pins on the east edge facing
# its channel, towards the egress column that reads the banks.
set cbuf [macros_of $cbuf_macro]
if {[llength $cbuf] != 16} {
  error "expected 16 client-buffer macros, found [llength $cbuf]"
}
foreach inst $cbuf {
  set name [$inst getName]
  if {![regexp $cbuf_bank_pattern $name -> bank]} {
    error "no bank number in $name"
  }
  if {[regexp $cbuf_low_pattern $name]} {
    set y [expr {$core_uy - $cbuf_height}]
  } elseif {[regexp $cbuf_high_pattern $name]} {
    set y $core_ly
  } else {
    error "neither low nor high half: $name"
  }
  set x [expr {$cbuf_x + $bank * $cbuf_pitch}]
  put_macro $inst $x $y MY
  channel_blockage [expr {$x + $cbuf_width}] $y [expr {$x + $cbuf_pitch}] [expr {$y + $cbuf_height}]
}
