# ============================================================================
# topmetal2_wide_space.drc : space beside wide TopMetal2 lines
# ============================================================================
# The kit's design rules recommend 5.0 um of space beside a TopMetal2 line
# wider than 5.0 um where the two run side by side for more than 50.0 um
# (rule TM2.bR of the SG13G2 layout rules, a recommended rule). The kit's
# deck measures it with a shielded separation, in which two wide lines side
# by side shield each other: it marks a narrow line beside a wide one, but
# not two wide ones. The core ring is drawn 10 um wide on TopMetal2, so its
# two nets are such a pair and must stand at least 5.0 um apart. The chip's
# sign-off runs this deck beside the kit's own rules.

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

topmetal2 = input(134, 0)

# Shrinking by 2.5 um from each side and growing back keeps only the parts
# of a shape that are wider than 5.0 um.
wide = topmetal2.sized(-2.5.um).sized(2.5.um)

# Any TopMetal2 edge closer than 5.0 um to a wide part, measured square to
# the edges, where the two overlap by more than 50.0 um. The check is
# transparent: an edge of the wide part's own line would otherwise shield
# it, and two wide lines side by side, such as the ring's VDD and VSS,
# would go unseen.
topmetal2.separation(wide, 5.0.um, projection, transparent, projection_limits(50.001.um, nil)) \
  .output("TM2.bR", "TopMetal2 space beside a line wider than 5.0 um, over a run of more than 50.0 um, is below 5.0 um")
