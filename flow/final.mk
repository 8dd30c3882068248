# Final stage: fill, extraction and the flow's own report, then GDS

# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis (PSM-0021); the hook sets them to the extraction rules' values.
export PRE_FINAL_REPORT_TCL = $(RAYL_FLOW)/final_pre.tcl

# The register files and SRAMs have an abstract and no layout in the kit,
# so the merge leaves them as empty cells by name.
export GDS_ALLOW_EMPTY = fake.*
