# COLUMN M6 STRAPS
# The floorplan keeps the west pins off these, and the power grid stage draws them.
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
