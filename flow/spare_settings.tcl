# Layout settings of the grade with spare cells

# Spare cells
# Every spare instance is named spare_<island>_<role>. The tie cell's net,
# spare_<island>_low, holds every data input of the island.
set spare_prefix spare_
set spare_roles {
  flop_0 SDFHx1_ASAP7_75t_R
  flop_1 SDFHx1_ASAP7_75t_R
  inv_0  INVx2_ASAP7_75t_R
  inv_1  INVx2_ASAP7_75t_R
  nand_0 NAND2x1_ASAP7_75t_R
  nand_1 NAND2x1_ASAP7_75t_R
  nor_0  NOR2x1_ASAP7_75t_R
  nor_1  NOR2x1_ASAP7_75t_R
  aoi    AOI22x1_ASAP7_75t_R
  oai    OAI22x1_ASAP7_75t_R
  xor    XOR2x2_ASAP7_75t_R
  buf    BUFx4_ASAP7_75t_R
  tie    TIELOx1_ASAP7_75t_R
}

# Island coverage
# Every standard-cell site must lie within spare_reach of an island's
# centre. The pass covers sample points one row in four and 1.08 um apart,
# each within 1.08 um of any site, so it covers to a smaller radius and
# checks the islands as placed against the reach less that step.
set spare_reach 27.0
set spare_sample_step 1.08
set spare_candidate_step 2.16
set spare_cover_radius 25.8
set spare_search_rows 24

# Clock of an island: the most common region among its nearest flops
set spare_clock_neighbours 20

# Insert the islands after legal placement
set spare_islands_script [file join [file dirname [info script]] spare_islands.tcl]
