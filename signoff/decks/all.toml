# ----------------------------------------------------------------------
# all.toml    Every rule of the kit's deck
# ----------------------------------------------------------------------
