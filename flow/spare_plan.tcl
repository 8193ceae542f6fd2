# SPARE CELL PLAN
# The plan is derived in the specification, section "Spare cells". Each
# region is found by the registers of its units, and its groups sit at the
# medians of equal slices of those registers taken west to east.

# region, register patterns, clock of its spare flops, groups
set ::spare_regions {
    {lanes     {u_combiner.gen_lane*}                      clk      8}
    {manager   {u_hyp_mgr.* u_addr_gen.*}                  clk      4}
    {readout   {u_readout.* u_combiner.ro_data*}           clk      3}
    {detector  {u_dmrs_det.*}                              clk      3}
    {registers {u_ahb_regs.*}                              ahb_hclk 2}
}

# cell, count in each group
set ::spare_group {
    INVx2_ASAP7_75t_L    3
    BUFx4_ASAP7_75t_L    2
    NAND2x1_ASAP7_75t_L  2
    NOR2x1_ASAP7_75t_L   2
    AOI21x1_ASAP7_75t_L  2
    OAI21x1_ASAP7_75t_L  2
    AOI22x1_ASAP7_75t_L  1
    OAI22x1_ASAP7_75t_L  1
    AO22x1_ASAP7_75t_L   2
    TIEHIx1_ASAP7_75t_L  1
    TIELOx1_ASAP7_75t_L  1
    DFFHQNx1_ASAP7_75t_L 2
}

# Tie-low cells that hold the group's inputs, each for this many pins.
set ::spare_tie_cell TIELOx1_ASAP7_75t_L
set ::spare_tie_fanout 12
