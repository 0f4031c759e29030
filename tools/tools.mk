SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

RUN_SYNTHESIS = $(SYNTHESIS_TOOL) tools/synthesize.tcl
RUN_LAYOUT = LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT_TOOL) -exit

# A new version of a tool redoes its stages.
SYNTHESIS_VERSION = $(shell $(SYNTHESIS_TOOL) --version)
LAYOUT_VERSION = $(shell $(LAYOUT_TOOL) -version)

# Cells, area and slack by the synthesis estimate, and FLOW-042 where a path missed the
# clock so far that the whole clock was relaxed.
synthesis_summary = grep -h -E 'FLOW-04[02]' $(1) || true
