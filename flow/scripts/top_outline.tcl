set block [ord::get_db_block]
set units [[$block getDataBase] getDbuPerMicron]

set slice_master [[ord::get_db] findMaster rlog_slice]
if {$slice_master eq "NULL"} {
  utl::error FLW 961 "top_outline: no rlog_slice view"
}
set slice_width [expr {[$slice_master getWidth] / double($units)}]
set slice_height [expr {[$slice_master getHeight] / double($units)}]

# two slice columns around the spine, each with a gap for the media port buffers at the die edge, and two rows above
# the bottom port strip, with a channel between the rows
set width [expr {2 * ($::env(MEDIA_GAP) + $slice_width) + $::env(SPINE_WIDTH)}]
set height [expr {$::env(BOTTOM_STRIP) + 2 * $slice_height + $::env(SLICE_CHANNEL) + $::env(DIE_EDGE_GAP)}]
set width [expr {0.432 * ceil($width / 0.432)}]
set height [expr {2.16 * ceil($height / 2.16)}]

# the core sits one 2.16 um step inside the die, so that the outer rails keep their vias
set margin 2.16
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
utl::info FLW 962 [format "top outline %.3f x %.3f um around slices of %.3f x %.3f um" $width $height \
  $slice_width $slice_height]
