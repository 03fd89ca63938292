# spare inventory by cluster kind, cell types of the base's netlist plus the scan flop
# Each entry is a type, its master and the count. tie_high and tie_low name the types whose
# inputs go to that tie. Flops take the tie-low on D.
set spare_masters {
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  xor2 XOR2x2_ASAP7_75t_L
  xnor2 XNOR2x2_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
}
set spare_tie_high {nand2 aoi21 aoi22 xnor2}

set spare_general {nand2 2 nor2 2 inv 2 aoi21 1 oai21 1 aoi22 1 xor2 1 xnor2 1 buf 1 flop 1}

# The change clusters hold one and a half times what the lean MCS-spread patch takes of each
# type near them, the general set, and four BUF and two INV pairs for hold. The patch takes
# 4 flops, 10 INV, 8 OAI21 and 4 AOI21 at cfg_regs, and 8 flops, 16 NAND2, 15 OAI21,
# 10 AOI21, 9 INV, 7 NOR2, 2 each of XOR2, XNOR2 and AOI22 at the packer.
set spare_change {
  packer {nand2 24 nor2 11 inv 18 aoi21 15 oai21 23 aoi22 3 xor2 3 xnor2 3 buf 4 flop 12}
  cfg {nand2 2 nor2 2 inv 19 aoi21 6 oai21 12 aoi22 1 xor2 1 xnor2 1 buf 4 flop 6}
  ahb {nand2 2 nor2 2 inv 2 aoi21 1 oai21 1 aoi22 1 xor2 1 xnor2 1 buf 1 flop 4}
}

# general clusters on a grid over the core, and the largest tie fanout
set spare_pitch 30.0
# reach: every free placement point within this distance of a cluster point, which leaves
# 1.5 um for legalization under the own check's 21 um; at most this many clusters are added
set spare_reach_target 19.5
set spare_reach_clusters 8
set spare_tie_fanout 16
