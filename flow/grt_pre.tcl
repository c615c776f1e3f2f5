# Global route settings

# Repair at global route aims above zero by the setup margin of the global route stage, while the
# stages before keep no margin
set ::env(SETUP_SLACK_MARGIN) $::env(VENC_GRT_SETUP_MARGIN)
