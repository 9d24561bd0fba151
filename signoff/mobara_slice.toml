# ============================================================================
# mobara_slice.toml : sign-off of the hardened slice
# ============================================================================

include = ["signoff/mobara_slice.limits.toml", "signoff/mobara_slice.common.toml"]
design  = "designs/mobara_slice.json"

[vars]
src = "."

[files]
synth = "build/slice/synth/mobara_slice.v"
def   = "build/slice/final/mobara_slice.def"
gds   = "build/slice/final/mobara_slice.gds"
