# REVISION A WITH THE KIT'S DENSITY RULES
# Run on its own, not part of make signoff.

include = ["signoff/srch.toml"]
name = "srch_density"

[decks]
density = true
