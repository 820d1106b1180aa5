# ----------------------------------------------------------------------
# release.toml    The rule deck of a release run
# ----------------------------------------------------------------------

# The kit's main rules without its extra ones, as a release of over
# 10,000 cells runs them
[decks]
extra_rules = false
