# laypnr settings for the cluster's stages after placement, sourced through PNR_SETTINGS

# No sign-off check times crosstalk, and the router's cures for it buffered some 6,000 nets into
# and over the tiles at global route, so they are left out.
set_signoff_parts -noise_cures 0
