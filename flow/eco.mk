# FUNCTIONAL ECO
# Settings of release 1.6's ECO stage, apart from release 1.5's settings so that they start none of its
# stages. The new registers, their clock gate and the compare go beside the best register, and a chain
# takes new flops while it stays within this many flops of the shortest.
export ECO_ANCHOR_CELLS = u_regs.min_score* u_regs.clockgate*
export ECO_ANCHOR_NEAR = u_count_path.u_result.best*
export ECO_CHAIN_SPREAD = 8
# New clock gates take this cell, as the tree sized release 1.5's gates of about a dozen flops.
export ECO_CLOCK_GATE = ICGx3_ASAP7_75t_SL
