# M7 supply straps
# Signal pins on the north and south edges sit on the M7 tracks between these straps,
# so the pin placement and the grid read the same numbers.
set m7_strap_width 0.544
set m7_strap_spacing 0.32
set m7_strap_pitch 10.8
set m7_strap_offset 2.0
