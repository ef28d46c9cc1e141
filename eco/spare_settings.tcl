# Spare cell settings

# Names
# Every spare cell and every net that the stage adds starts with this prefix.
set spare_prefix spare_

# Group
# Kind, master and count of each cell in one group. The gates are SLVT because a
# metal-only change cannot swap a threshold voltage later. The flops are the block's
# own scan type.
set spare_group {
    inv      INVx1_ASAP7_75t_SL    2
    inv_x3   INVx3_ASAP7_75t_SL    1
    buf      BUFx2_ASAP7_75t_SL    1
    buf_x4   BUFx4_ASAP7_75t_SL    1
    nand2    NAND2x1_ASAP7_75t_SL  1
    nor2     NOR2x1_ASAP7_75t_SL   1
    and2     AND2x2_ASAP7_75t_SL   1
    and3     AND3x1_ASAP7_75t_SL   1
    or2      OR2x2_ASAP7_75t_SL    1
    ao21     AO21x1_ASAP7_75t_SL   1
    oa21     OA21x2_ASAP7_75t_SL   1
    oai21    OAI21x1_ASAP7_75t_SL  1
    ao22     AO22x1_ASAP7_75t_SL   1
    xor2     XOR2x1_ASAP7_75t_SL   1
    xnor2    XNOR2x1_ASAP7_75t_SL  1
    maj      MAJx2_ASAP7_75t_SL    1
    tiehi    TIEHIx1_ASAP7_75t_L   1
    flop     SDFHx1_ASAP7_75t_L    2
}

# Every input of a group is tied low by its own tie cell
set spare_tie_master TIELOx1_ASAP7_75t_L

# Spread
# One group stands at the centroid of the standard cells of each tile of this pitch
# (um), so no standard cell is further than one pitch from a group, measured along the
# wires. Tiles that hold registers of the logic that has needed changes get one group
# in each half that holds standard cells.
set spare_pitch 30.0
set spare_max_distance 30.0
set spare_focus {u_desc_queue.* u_ingress.walk* u_ingress.ready_q u_icmp.* u_mss.*}
set spare_focus_registers 100

# Spare flops
# A group's flops follow a register whose output has this much setup slack (ps) at the
# B0 period, because they add wire and a pin to that net. The register is on an ungated
# core clock leaf within the reach (um), or else on the nearest leaf of either clock.
set spare_anchor_slack 100
set spare_anchor_reach 12
# A leaf whose driver is weaker than this drive strength takes flops only within the
# spare distance limit.
set spare_strong_leaf_drive 10

# Placement
# A spare cell may move this far (um) from its group's centroid to a free site.
set spare_max_displacement 8
