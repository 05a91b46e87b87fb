# Routing tracks of both levels

# Take the platform's tracks, then move the horizontal M6 tracks to the M4
# offset of 12 nm. A lane that is mirrored north to south keeps its M4 and
# M6 pins on the top's tracks only when the two offsets are equal modulo
# 8 nm; with both at 12 nm its top edge must lie at 24 nm modulo 192 nm.
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set layer [[$block getTech] findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064
puts "make_tracks: M6 horizontal tracks at 12 nm + 64k nm, M4 at 12 nm + 48k nm"
