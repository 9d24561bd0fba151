# ============================================================================
# mobara_chip_eco.toml : sign-off of the chip after the scrub ECO
# ============================================================================

include  = ["signoff/mobara_chip.limits.toml", "signoff/mobara_chip.common.toml"]
design   = "build/eco/designs/mobara_chip.json"
patience = 3

[vars]
src          = "build/eco/src"
build        = "build/eco/src/build"
slice_build  = "build/eco/src/build/slice"
slice_views  = "build/eco/src/build/slice/views"
slice_report = "build/signoff/mobara_slice_eco/report.json"

[files]
synth = "build/eco/src/build/chip/synth/mobara_chip.v"
def   = "build/eco/src/build/chip/final/mobara_chip.def"
gds   = "build/eco/src/build/chip/final/mobara_chip.gds"

# ============================================================================
# Start
# ============================================================================

# The routed chip of release 1.1, rebuilt by make from the checkout
[frozen]
start  = "build/chip/final/mobara_chip.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["clkbuf_eco_leaf_0", "u_core.u_spine.u_tick.pass_seen*", "u_core.u_spine.u_tick.epoch_last*",
          "spare_*_12"]
reason = "the spine's eight new flip-flops hang on a new leaf buffer from the parent net of the nearest leaf, because every leaf holds its limit of eight sinks; spare_*_12 are the spare flip-flops of the fifteen spare groups, with their clock pins tied low"
