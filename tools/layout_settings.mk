# Settings of the layout tool that shape both levels' layouts. This file is an input of each
# level's content stamp, so that a change here redoes the layouts.

# every mode's own constraints repaired together on the routed layout, in the filler step's
# session, since inside the routing step's session the repair stopped on an internal error
export PRE_FILLCELL_TCL = $(CURDIR)/tools/eco_modes.tcl

# The tree builder copies the test clock muxes down into the core clock's tree, and the shift
# clock then reaches the copies with none of the functional tree's balance above them, which left
# a partition's core clock pin 160 ps behind its receive clock pins in shift.
export CTS_TOOL_ARGS = -no_gate_clones

# The top's repairs buffer no nets against switching neighbours. No limit of the design asks for
# it and sign-off judges no crosstalk, and these cures took most of the top's repair buffers
# (runs/032).
TOP_TOOL_INPUTS = tools/noise_cures.tcl
TOP_TOOL_SETTINGS = POST_PDN_TCL=$(CURDIR)/tools/noise_cures.tcl
