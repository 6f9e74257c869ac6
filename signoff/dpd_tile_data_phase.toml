# Correlation tile, power of the data phase alone: the 12,335 steps of its workload run
include = "signoff/dpd_tile.toml"

# Control line 20 raises pipe_en at edge 21, so the tile steps at edges 22 to 12,356. The window runs from the
# middle of the low phase before edge 22 to that after edge 12,356.
[power]
from_ns = 15.746
to_ns = 9155.981
