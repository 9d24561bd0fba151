# ============================================================================
# mobara_slice_eco.toml : sign-off of the slice after the scrub ECO
# ============================================================================

include = ["signoff/mobara_slice.limits.toml", "signoff/mobara_slice.common.toml"]
design  = "build/eco/designs/mobara_slice.json"

[vars]
src = "build/eco/src"

[files]
synth = "build/eco/src/build/slice/synth/mobara_slice.v"
def   = "build/eco/src/build/slice/final/mobara_slice.def"
gds   = "build/eco/src/build/slice/final/mobara_slice.gds"

# ============================================================================
# Start
# ============================================================================

# The routed slice of release 1.1, rebuilt by make from the checkout
[frozen]
start  = "build/slice/final/mobara_slice.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["scrub_pass", "lane_charge[0]", "clkbuf_eco_leaf_0", "u_scrubber.pass_done*", "u_scrubber.pass_open*"]
reason = "scrub_pass is the slice's new pin, on the inner edge after sweep_start, so lane_charge[0], which did not move, now follows it; the scrubber's two new flip-flops hang on a new leaf buffer from the parent net of the nearest leaf, because every leaf holds its limit of eight sinks"
