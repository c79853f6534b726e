# Routing tracks of both levels: the platform's, with the M6 tracks moved to the phase of M4's
# The tile's context pins alternate between M4 (pitch 48 nm) and M6 (pitch 64 nm). With both
# layers' tracks starting 12 nm from the origin, a tile turned by 180 degrees can be placed with
# the pins of both layers on the top's tracks; with the platform's 12 and 16 nm no position does.

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set layer [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $layer]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064
