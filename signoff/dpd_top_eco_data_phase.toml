# Top after the ECO, power of the data phase alone: the workload frame's 12,288 pixel beats
include = "signoff/dpd_top_eco.toml"

# The bench offers a beat after one rising edge and the top takes it at the next, so the pixel beats that the bench
# counts in cycles 2,074 to 14,361 (the last one in its frame gap line) pass at edges 2,075 to 14,362. The window
# runs from the middle of the low phase before edge 2,075 to that after edge 14,362.
[power]
from_ns = 1537.019
to_ns = 10642.427
