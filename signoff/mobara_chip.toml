# ============================================================================
# mobara_chip.toml : sign-off of the chip
# ============================================================================

include  = ["signoff/mobara_chip.limits.toml", "signoff/mobara_chip.common.toml"]
design   = "design.json"
patience = 3

[vars]
src          = "."
build        = "build"
slice_build  = "build/slice"
slice_views  = "build/slice/views"
slice_report = "build/signoff/mobara_slice/report.json"

[files]
synth = "build/chip/synth/mobara_chip.v"
def   = "build/chip/final/mobara_chip.def"
gds   = "build/chip/final/mobara_chip.gds"

# ============================================================================
# Power recovery
# ============================================================================

# 80% of release 1.2's 97.917 mW in the steady window, measured on its own
# layouts with the same window (runs/power_baseline.rst)
[[goal]]
figure = "power_mw"
max    = 78.33
