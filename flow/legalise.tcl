# ============================================================================
# legalise.tcl    supplies and tie padding before each legalisation
# ============================================================================

# Buffers added since the grid was built join the supplies here, since ORFS
# connects them only in its final report.
global_connect

# conb_1 abutting some cells (o21ai_0, and3_1) breaks npc.2 in the GDS.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
