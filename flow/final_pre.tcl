# Final report set-up

# Keep the die's own obstructions
# The flow deletes every routing obstruction before it writes the DEF, but the polygon die owns
# system obstructions over the notch, which cannot be deleted (ODB-1111), so skip those.
rename ::odb::dbObstruction_destroy ::venc_obstruction_destroy
proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
        return
    }
    ::venc_obstruction_destroy $obstruction
}
