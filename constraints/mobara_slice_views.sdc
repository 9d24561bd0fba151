# ============================================================================
# mobara_slice_views.sdc : slice timing for its Liberty views
# ============================================================================

set ::mobara_timing_view 1
source [file join [file dirname [info script]] mobara_slice_flow.sdc]
unset ::mobara_timing_view
