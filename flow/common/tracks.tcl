# Routing tracks of the kit

# Take the LEF pitches on every layer but M2
foreach layer {M1 M3 M4 M5 M6 M7} {
    make_tracks $layer
}

# Lay M2 tracks in step with the 0.27 um rows: seven tracks a row, each
# repeated at the row pitch, so that the rails keep their own tracks
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
