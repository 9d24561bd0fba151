# ============================================================================
# mobara_chip_views.sdc : chip timing for its Liberty views
# ============================================================================

set ::mobara_timing_view 1
source [file join [file dirname [info script]] mobara_chip_flow.sdc]
unset ::mobara_timing_view
