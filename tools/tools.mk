# The programs behind the flow's steps, included by the Makefile

# Synthesis: gatesyn runs tools/synth.tcl with the level, its output folder and the thread count.
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout: laypnr runs the OpenROAD scripts of flow/ and exits at their end.
LAYOUT = laypnr -exit

# Versions, for the run logs
TOOL_VERSIONS = gatesyn --version; laypnr -version; klayout -v

# GDS: KLayout runs flow/stream.py in batch mode.
STREAM = klayout -zz -r
