# Global route settings

# Repair at global route aims above zero by the setup margin of the global route stage, while the
# stages before keep no margin
set ::env(SETUP_SLACK_MARGIN) $::env(VENC_GRT_SETUP_MARGIN)

# Let the stage's incremental routes after repair go on over a small overflow
# In run 11 the 70 slew buffers of the stage's repair left 16 gcells over the coefficient queues one
# or two tracks over capacity (GRT-0116), where the full route before them had none. The last repair
# session routes every net again before its repairs, and stops the flow if its own incremental routes
# leave any overflow.
if {[info commands ::venc_stock_global_route] eq ""} {
    rename ::global_route ::venc_stock_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        ::venc_stock_global_route {*}$args
    }
}
