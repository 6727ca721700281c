# Vertical layers take the cell site width as pitch and horizontal layers the
# row pitch of Metal1, so that every signal track lies on the cells' pin grid.
# The platform's own track file puts Metal2 and Metal4 off that grid.
set tech [ord::get_db_tech]
set site_pitch [[$tech findLayer Metal2] getPitch]
set row_pitch [[$tech findLayer Metal1] getPitch]
set dbu [$tech getDbUnitsPerMicron]
set x_pitch [expr {double($site_pitch) / $dbu}]
set y_pitch [expr {double($row_pitch) / $dbu}]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
