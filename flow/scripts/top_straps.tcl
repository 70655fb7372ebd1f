# M5 supply straps of the spine and channels
# The south pins stand on M3 in the middle channel, on tracks clear of these straps
# and their via stacks, so the pin placement and the grid read the same numbers.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3

# M7 supply straps
# Signal pins on the north edge sit on the M7 tracks between these straps.
set m7_strap_width 0.544
set m7_strap_spacing 0.32
set m7_strap_pitch 10.8
set m7_strap_offset 2.0
