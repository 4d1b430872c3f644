# Spare cells of release 1.3 (the specification's section Spare cells). A group's cells,
# as master and count without the threshold suffix; the threshold the design mostly uses
set spare_group {
  TIELOx1 1
  TIEHIx1 1
  INVx1 3
  BUFx2 1
  NAND2x1 2
  NOR2x1 1
  AND2x2 1
  AOI21x1 1
  OAI21x1 1
  XOR2x1 1
  AO22x1 1
  SDFHx1 1
}
set spare_vt R
set spare_tie TIELOx1
# 75 groups of 1.545 um2 are 2.11% of release 1.1's 5,479.7 um2 of function cells
set spare_groups 75
# tiles of 18.73 um; each tile with at least this many registers gets its first group
set spare_tiles {12 8}
set spare_min_registers 1
# control units whose registers count twice in the share of the remaining groups
set spare_units {u_config.u_regs u_link.u_engine u_link.u_fetch u_link.u_trackers u_cache.g_port}
# data arrays inside those units, whose registers count once: the ports' line buffers, the
# slot-tag array, the prefetch write data and the engine's line assembly
set spare_data_arrays {buf_data slot_tag pf_wdata assembly}
