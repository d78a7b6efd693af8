include = "signoff/raycast_top.toml"

# The kit's density rules on the GDS as built, which has no fill
[decks]
density = true
